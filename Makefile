# Logrunner-NNP build

THREADS ?= 8
BUILD ?= build

# A top placed on the views of the placed partition, as in CI, is built in a
# folder of its own, so that it never mixes with the routed levels
ifeq ($(ABSTRACT_SOURCE),2_place)
BUILD := $(BUILD)/placed-views
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# The model's self-tests run on the system's Python with its pytest package
# (Debian: python3-pytest), since the design tools' Python ships without it
TEST_PYTHON ?= /usr/bin/python3

include tools/tools.mk

# Pictures come from OpenROAD itself, which reads the router's DEF
OPENROAD ?= openroad
run_openroad = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1)

export PLATFORM_DIR
export FLOW_DIR := $(CURDIR)/flow

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT
CELL_LIBS := $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Flops without a scan twin, latches, and the platform's congestion cells
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# Write a stamp that holds the hash of its inputs' content. Its date moves
# only when that content changes, so stages follow content, not dates.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE

# ---------------------------------------------------------------- partition

PB := $(BUILD)/partition
PARTITION_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
PARTITION_PARAMETERS ?=
PARTITION_MACROS := fakeram_256x64 fakeram7_64x256
PARTITION_SDC := flow/constraints/nnp_partition.sdc

partition_env = \
  MACRO_LEFS="$(foreach m,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
  MACRO_LIBS="$(foreach m,$(PARTITION_MACROS),$(LIB_DIR)/$(m).lib)" \
  DONT_USE="$(DONT_USE)" SDC=$(CURDIR)/$(PARTITION_SDC) RESULTS=$(abspath $(PB))

$(PB)/synth.stamp: FORCE
	$(call stamp,$(PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT),$(run_synth) $(PARTITION_PARAMETERS) $(SYNTH_DONT_USE) $(CELL_LIBS))

$(PB)/1_synth.v: $(PB)/synth.stamp
	@echo "synth-partition: $(words $(PARTITION_RTL)) source files"
	@mkdir -p $(PB)/reports $(PB)/logs
	SYNTH_TOP=nnp_partition SYNTH_THREADS=$(THREADS) SYNTH_REPORTS=$(PB)/reports \
	SYNTH_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(foreach m,$(PARTITION_MACROS),$(LIB_DIR)/$(m).lib)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="$(PARTITION_PARAMETERS)" SYNTH_BLACKBOXES="" \
	SYNTH_RTL="$(PARTITION_RTL)" SYNTH_SDC=$(PARTITION_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(abspath $(PB))/equivalence/in/stages SYNTH_NETLIST=$@.tmp $(run_synth) > $(PB)/logs/1_synth.log 2>&1 || { tail -20 $(PB)/logs/1_synth.log; exit 1; }
	@mv $@.tmp $@
	@grep -h "FLOW-040" $(PB)/logs/1_synth.log || true

$(PB)/floorplan.stamp: $(PB)/synth.stamp FORCE
	$(call stamp,$(PB)/synth.stamp flow/partition/floorplan.tcl flow/partition/power.tcl flow/common/libraries.tcl flow/common/scan.tcl $(PARTITION_SDC),$(PNR) $(filter-out -threads $(THREADS),$(PNR_FLAGS)) $(DONT_USE))

$(PB)/1_floorplan.odb: $(PB)/floorplan.stamp $(PB)/1_synth.v
	@echo "place-partition: floorplan"
	$(partition_env) NETLIST=$(abspath $(PB))/1_synth.v \
	$(call run_pnr,flow/partition/floorplan.tcl) > $(PB)/logs/2_floorplan.log 2>&1 || { tail -20 $(PB)/logs/2_floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan:" $(PB)/logs/2_floorplan.log

$(PB)/place.stamp: $(PB)/floorplan.stamp FORCE
	$(call stamp,$(PB)/floorplan.stamp flow/partition/place.tcl flow/common/port_registers.tcl flow/common/report.tcl flow/common/checks.tcl flow/common/spares.tcl,)

$(PB)/2_place.odb: $(PB)/place.stamp $(PB)/1_floorplan.odb
	@echo "place-partition: placement"
	$(partition_env) \
	$(call run_pnr,flow/partition/place.tcl) > $(PB)/logs/3_place.log 2>&1 || { tail -20 $(PB)/logs/3_place.log; exit 1; }
	@grep -h "^place:\|^scan:" $(PB)/logs/3_place.log

# Give each corner its own copy of a macro's typical view, renamed, since a
# session with several corners can't read one library twice
MB := $(BUILD)/macros
CORNERS := slow typical fast
$(MB)/%_slow.lib $(MB)/%_typical.lib $(MB)/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(MB)
	$(foreach corner,$(CORNERS),sed '1s/^library($*)/library($*_$(corner))/' $< > $(MB)/$*_$(corner).lib;)

# Layout after placement runs at the slow and the fast corner together
LAYOUT_CORNERS := slow fast
partition_macro_libs = $(foreach m,$(PARTITION_MACROS),$(MB)/$(m)_$(corner).lib)
partition_corner_env = $(partition_env) CORNERS="$(LAYOUT_CORNERS)" \
  MACRO_LIBS="$(foreach m,$(PARTITION_MACROS),$(abspath $(MB))/$(m)_CORNER.lib)"
PARTITION_CORNER_LIBS := $(foreach corner,$(CORNERS),$(partition_macro_libs))

$(PB)/cts.stamp: $(PB)/place.stamp FORCE
	$(call stamp,$(PB)/place.stamp flow/partition/cts.tcl flow/common/clock_tree.tcl flow/common/port_registers.tcl flow/common/libraries.tcl flow/common/report.tcl,$(LAYOUT_CORNERS))

$(PB)/3_cts.odb: $(PB)/cts.stamp $(PB)/2_place.odb $(PARTITION_CORNER_LIBS)
	@echo "cts-partition: clock tree and repair at $(LAYOUT_CORNERS)"
	$(partition_corner_env) \
	$(call run_pnr_corners,flow/partition/cts.tcl) > $(PB)/logs/4_cts.log 2>&1 || { tail -20 $(PB)/logs/4_cts.log; exit 1; }
	@grep -h "^cts: [0-9]\|^cts: cells\|^clock:" $(PB)/logs/4_cts.log

$(PB)/grt.stamp: $(PB)/cts.stamp FORCE
	$(call stamp,$(PB)/cts.stamp flow/partition/grt.tcl,)

$(PB)/4_grt.odb: $(PB)/grt.stamp $(PB)/3_cts.odb
	@echo "route-partition: global route"
	$(partition_corner_env) \
	$(call run_pnr_corners,flow/partition/grt.tcl) > $(PB)/logs/5_grt.log 2>&1 || { tail -20 $(PB)/logs/5_grt.log; exit 1; }
	@grep -h "^grt: cells\|GRT-9010" $(PB)/logs/5_grt.log | tail -2

$(PB)/route.stamp: $(PB)/grt.stamp FORCE
	$(call stamp,$(PB)/grt.stamp flow/partition/route.tcl,)

$(PB)/5_route.odb: $(PB)/route.stamp $(PB)/4_grt.odb
	@echo "route-partition: detailed route"
	$(partition_corner_env) \
	$(call run_pnr_route,flow/partition/route.tcl) > $(PB)/logs/6_route.log 2>&1 || { tail -20 $(PB)/logs/6_route.log; exit 1; }
	@grep -h "^route: cells" $(PB)/logs/6_route.log

$(PB)/final.stamp: $(PB)/route.stamp FORCE
	$(call stamp,$(PB)/route.stamp flow/partition/final.tcl flow/common/clock_tree.tcl flow/common/port_registers.tcl,)

$(PB)/6_final.odb: $(PB)/final.stamp $(PB)/5_route.odb
	@echo "final-partition: checks, parasitics and reports"
	$(partition_corner_env) \
	$(call run_pnr_route,flow/partition/final.tcl) > $(PB)/logs/7_final.log 2>&1 || { tail -20 $(PB)/logs/7_final.log; exit 1; }
	@grep -h "^final: \|^clock:" $(PB)/logs/7_final.log
$(PB)/6_final.def $(PB)/6_final.v: $(PB)/6_final.odb
	@test -f $@

# Merge the cells' GDS into the routed partition. The SRAMs have no
# layout in the platform, so their cells stay empty.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
run_stream = $(KLAYOUT) -zz -r flow/common/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd design=$(1) -rd top=$(2) -rd out=$(3) -rd lefs="$(4)" -rd gds="$(5)" -rd allow_empty='^fake'
KLAYOUT ?= klayout

$(PB)/6_final.gds: $(PB)/6_final.def flow/common/stream.py
	@echo "gds-partition: merge"
	$(call run_stream,$<,nnp_partition,$@.tmp,$(CELL_LEFS) $(foreach m,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef),$(CELL_GDS)) \
	  > $(PB)/logs/8_gds.log 2>&1 || { tail -20 $(PB)/logs/8_gds.log; exit 1; }
	@mv $@.tmp $@

# Write the abstract that the top places: the LEF, and a Liberty view for
# each corner, each in a session with that corner alone, since a session
# with several gives every view the slow clock-to-output. The views'
# constraints leave out the input drivers, which would otherwise be counted
# into every arc.
$(PB)/nnp_partition.views.sdc: $(PARTITION_SDC)
	@mkdir -p $(PB)
	grep -v "set_driving_cell" $< > $@

# The views come from the routed partition. CI, which routes nothing, takes
# them from the placed one with ABSTRACT_SOURCE=2_place, to place the top.
ABSTRACT_SOURCE ?= 6_final
abstract_after = $(if $(filter 2_place,$(ABSTRACT_SOURCE)),place,final)
$(PB)/abstract.stamp: $(PB)/$(abstract_after).stamp FORCE
	$(call stamp,$(PB)/$(abstract_after).stamp flow/partition/abstract.tcl $(PARTITION_SDC),)

PARTITION_VIEWS := $(foreach corner,$(CORNERS),$(PB)/nnp_partition_$(corner).lib)
$(PB)/nnp_partition_%.lib: $(PB)/abstract.stamp $(PB)/$(ABSTRACT_SOURCE).odb $(PB)/nnp_partition.views.sdc $(PARTITION_CORNER_LIBS)
	@echo "abstract-partition: $* view from $(ABSTRACT_SOURCE)"
	$(partition_env) CORNERS=$* VIEW_SDC=$(abspath $(PB))/nnp_partition.views.sdc ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	MACRO_LIBS="$(foreach m,$(PARTITION_MACROS),$(abspath $(MB))/$(m)_CORNER.lib)" \
	$(call run_pnr,flow/partition/abstract.tcl) > $(PB)/logs/9_abstract_$*.log 2>&1 || { tail -20 $(PB)/logs/9_abstract_$*.log; exit 1; }
	@grep -h "^abstract:" $(PB)/logs/9_abstract_$*.log
$(PB)/nnp_partition.lef: $(PB)/nnp_partition_slow.lib
	@test -f $@

.PHONY: synth-partition place-partition cts-partition route-partition final-partition gds-partition abstract-partition
synth-partition: $(PB)/1_synth.v
place-partition: $(PB)/2_place.odb
cts-partition: $(PB)/3_cts.odb
route-partition: $(PB)/5_route.odb
final-partition: $(PB)/6_final.odb
gds-partition: $(PB)/6_final.gds
abstract-partition: $(PARTITION_VIEWS) $(PB)/nnp_partition.lef

# ---------------------------------------------------------------- top level

EB := $(BUILD)/engine
ENGINE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) rtl/partition/nnp_partition.sv
ENGINE_MACROS := fakeram7_128x64 fakeregfile_128x64
ENGINE_SDC := flow/constraints/nnp_engine.sdc

$(EB)/synth.stamp: FORCE
	$(call stamp,$(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT),$(run_synth) $(SYNTH_DONT_USE) $(CELL_LIBS))

# The partitions are black boxes here, so their own netlist and views stand in.
$(EB)/1_synth.v: $(EB)/synth.stamp
	@echo "synth-engine: $(words $(ENGINE_RTL)) source files"
	@mkdir -p $(EB)/reports $(EB)/logs
	SYNTH_TOP=nnp_engine SYNTH_THREADS=$(THREADS) SYNTH_REPORTS=$(EB)/reports \
	SYNTH_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(foreach m,$(ENGINE_MACROS),$(LIB_DIR)/$(m).lib)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="nnp_partition" \
	SYNTH_RTL="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_NETLIST=$@.tmp $(run_synth) > $(EB)/logs/1_synth.log 2>&1 || { tail -20 $(EB)/logs/1_synth.log; exit 1; }
	@mv $@.tmp $@
	@grep -h "FLOW-040" $(EB)/logs/1_synth.log || true

engine_env = \
  MACRO_LEFS="$(foreach m,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(abspath $(PB))/nnp_partition.lef" \
  MACRO_LIBS="$(foreach m,$(ENGINE_MACROS),$(LIB_DIR)/$(m).lib) $(abspath $(PB))/nnp_partition_CORNER.lib" \
  DONT_USE="$(DONT_USE)" SDC=$(CURDIR)/$(ENGINE_SDC) RESULTS=$(abspath $(EB))
engine_corner_env = $(engine_env) CORNERS="$(LAYOUT_CORNERS)" \
  MACRO_LIBS="$(foreach m,$(ENGINE_MACROS),$(abspath $(MB))/$(m)_CORNER.lib) $(abspath $(PB))/nnp_partition_CORNER.lib"
ENGINE_CORNER_LIBS := $(foreach corner,$(CORNERS),$(foreach m,$(ENGINE_MACROS),$(MB)/$(m)_$(corner).lib))

$(EB)/floorplan.stamp: $(EB)/synth.stamp $(PB)/abstract.stamp FORCE
	$(call stamp,$(EB)/synth.stamp $(PB)/abstract.stamp flow/engine/floorplan.tcl flow/engine/power.tcl flow/common/libraries.tcl flow/common/scan.tcl $(ENGINE_SDC),$(PNR) $(filter-out -threads $(THREADS),$(PNR_FLAGS)) $(DONT_USE))

$(EB)/1_floorplan.odb: $(EB)/floorplan.stamp $(EB)/1_synth.v $(PB)/nnp_partition.lef $(PARTITION_VIEWS)
	@echo "place-engine: floorplan"
	$(engine_env) NETLIST=$(abspath $(EB))/1_synth.v \
	$(call run_pnr,flow/engine/floorplan.tcl) > $(EB)/logs/2_floorplan.log 2>&1 || { tail -20 $(EB)/logs/2_floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan:" $(EB)/logs/2_floorplan.log

$(EB)/place.stamp: $(EB)/floorplan.stamp FORCE
	$(call stamp,$(EB)/floorplan.stamp flow/engine/place.tcl flow/common/port_registers.tcl flow/common/report.tcl flow/common/checks.tcl flow/common/spares.tcl,)

$(EB)/2_place.odb: $(EB)/place.stamp $(EB)/1_floorplan.odb
	@echo "place-engine: placement"
	$(engine_env) \
	$(call run_pnr,flow/engine/place.tcl) > $(EB)/logs/3_place.log 2>&1 || { tail -20 $(EB)/logs/3_place.log; exit 1; }
	@grep -h "^place:\|^scan:" $(EB)/logs/3_place.log

$(EB)/cts.stamp: $(EB)/place.stamp FORCE
	$(call stamp,$(EB)/place.stamp flow/engine/cts.tcl flow/common/clock_tree.tcl flow/common/port_registers.tcl flow/common/libraries.tcl flow/common/report.tcl,$(LAYOUT_CORNERS))

$(EB)/3_cts.odb: $(EB)/cts.stamp $(EB)/2_place.odb $(ENGINE_CORNER_LIBS)
	@echo "cts-engine: clock trees and repair at $(LAYOUT_CORNERS)"
	$(engine_corner_env) \
	$(call run_pnr_corners,flow/engine/cts.tcl) > $(EB)/logs/4_cts.log 2>&1 || { tail -20 $(EB)/logs/4_cts.log; exit 1; }
	@grep -h "^cts: [0-9]\|^cts: cells\|^clock:" $(EB)/logs/4_cts.log

$(EB)/grt.stamp: $(EB)/cts.stamp FORCE
	$(call stamp,$(EB)/cts.stamp flow/engine/grt.tcl flow/engine/edge_strips.tcl,)

$(EB)/4_grt.odb: $(EB)/grt.stamp $(EB)/3_cts.odb
	@echo "route-engine: global route"
	$(engine_corner_env) \
	$(call run_pnr_corners,flow/engine/grt.tcl) > $(EB)/logs/5_grt.log 2>&1 || { tail -20 $(EB)/logs/5_grt.log; exit 1; }
	@grep -h "^grt: cells\|GRT-9010" $(EB)/logs/5_grt.log | tail -2

$(EB)/route.stamp: $(EB)/grt.stamp FORCE
	$(call stamp,$(EB)/grt.stamp flow/engine/route.tcl,)

$(EB)/5_route.odb: $(EB)/route.stamp $(EB)/4_grt.odb
	@echo "route-engine: detailed route"
	$(engine_corner_env) \
	$(call run_pnr_route,flow/engine/route.tcl) > $(EB)/logs/6_route.log 2>&1 || { tail -20 $(EB)/logs/6_route.log; exit 1; }
	@grep -h "^route: cells" $(EB)/logs/6_route.log

# Respace the crossing wires over the partitions that still carry too much
# coupling, on the routed database
$(EB)/eco.stamp: $(EB)/route.stamp FORCE
	$(call stamp,$(EB)/route.stamp flow/engine/eco.tcl,)

$(EB)/5_eco.odb: $(EB)/eco.stamp $(EB)/5_route.odb
	@echo "eco-engine: crossing wires"
	$(engine_corner_env) \
	$(call run_pnr_route,flow/engine/eco.tcl) > $(EB)/logs/6_eco.log 2>&1 || { tail -20 $(EB)/logs/6_eco.log; exit 1; }
	@grep -h "^eco: " $(EB)/logs/6_eco.log

$(EB)/final.stamp: $(EB)/eco.stamp FORCE
	$(call stamp,$(EB)/eco.stamp flow/engine/final.tcl flow/common/clock_tree.tcl flow/common/port_registers.tcl,)

$(EB)/6_final.odb: $(EB)/final.stamp $(EB)/5_eco.odb
	@echo "final-engine: checks, parasitics and reports"
	$(engine_corner_env) \
	$(call run_pnr_route,flow/engine/final.tcl) > $(EB)/logs/7_final.log 2>&1 || { tail -20 $(EB)/logs/7_final.log; exit 1; }
	@grep -h "^final: \|^clock:" $(EB)/logs/7_final.log
$(EB)/6_final.def $(EB)/6_final.v: $(EB)/6_final.odb
	@test -f $@

$(EB)/6_final.gds: $(EB)/6_final.def $(PB)/6_final.gds flow/common/stream.py
	@echo "gds-engine: merge"
	$(call run_stream,$<,nnp_engine,$@.tmp,$(CELL_LEFS) $(foreach m,$(ENGINE_MACROS) $(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PB)/nnp_partition.lef,$(CELL_GDS) $(PB)/6_final.gds) \
	  > $(EB)/logs/8_gds.log 2>&1 || { tail -20 $(EB)/logs/8_gds.log; exit 1; }
	@mv $@.tmp $@

.PHONY: synth-engine place-engine cts-engine route-engine eco-engine final-engine gds-engine
synth-engine: $(EB)/1_synth.v
place-engine: $(EB)/2_place.odb
cts-engine: $(EB)/3_cts.odb
route-engine: $(EB)/5_route.odb
eco-engine: $(EB)/5_eco.odb
final-engine: $(EB)/6_final.odb
gds-engine: $(EB)/6_final.gds

# ---------------------------------------------------------------- equivalence

# Prove the placed partition, scan stitched, against the RTL. The checker
# refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one below.
EQ := $(PB)/equivalence
space := $(empty) $(empty)
comma := ,
PARTITION_EQ_LIBS := $(CELL_LIBS) $(foreach m,$(PARTITION_MACROS),$(LIB_DIR)/$(m).lib)

$(EQ)/in/ref.v: $(PB)/synth.stamp
	@mkdir -p $(EQ)/in
	$(call eq_reference,nnp_partition,$(PARTITION_EQ_LIBS),scan_out,$@,$(PARTITION_RTL)) > $(EQ)/ref.log 2>&1 || { tail $(EQ)/ref.log; exit 1; }

$(EQ)/in/net.v: $(PB)/2_place.odb flow/common/drop_ports.py
	@mkdir -p $(EQ)/in
	$(PYTHON) flow/common/drop_ports.py $(PB)/2_place.v $@ scan_out

.PHONY: equivalence-partition
equivalence-partition: $(EQ)/in/ref.v $(EQ)/in/net.v
	@echo "equivalence-partition: placed netlist against the RTL"
	$(file >$(EQ)/job.yaml,$(call eq_job,nnp_partition,$(PARTITION_EQ_LIBS),core_clk,))
	$(call run_equivalence,$(realpath $(EQ)))

# ---------------------------------------------------------------- checks and pictures

$(PB)/2_place.def: $(PB)/2_place.odb
	@test -f $@
$(EB)/2_place.def: $(EB)/2_place.odb
	@test -f $@

.PHONY: check-floorplan
check-floorplan: $(PB)/2_place.def $(EB)/2_place.def
	$(PYTHON) flow/check_floorplan.py partition $(PB)/2_place.def --routed $(PB)/6_final.def
	$(PYTHON) flow/check_floorplan.py engine $(EB)/2_place.def --lef $(PB)/nnp_partition.lef

# Write a stage's DEF for the pictures
$(PB)/4_grt.def: $(PB)/4_grt.odb
	$(partition_env) STAGE_ODB=$(abspath $<) STAGE_DEF=$(abspath $@) \
	$(call run_pnr,flow/common/write_def.tcl) > $(PB)/logs/4_grt_def.log 2>&1
$(EB)/4_grt.def: $(EB)/4_grt.odb
	$(engine_env) STAGE_ODB=$(abspath $<) STAGE_DEF=$(abspath $@) \
	$(call run_pnr,flow/common/write_def.tcl) > $(EB)/logs/4_grt_def.log 2>&1

# Draw placement density, the routed layouts and the congested gcells of
# global routing. The congestion markers need a session with the GUI.
PARTITION_PICTURE_LEFS = $(foreach m,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
ENGINE_PICTURE_LEFS = $(foreach m,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PB)/nnp_partition.lef
run_picture_gui = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash $(1)

.PHONY: pictures
pictures: $(PB)/2_place.def $(EB)/2_place.def $(PB)/6_final.def $(EB)/6_final.def $(PB)/4_grt.def $(EB)/4_grt.def
	@mkdir -p $(PB)/pictures $(EB)/pictures
	MACRO_LEFS="$(PARTITION_PICTURE_LEFS)" PICTURE_DEF=$(PB)/2_place.def PICTURE_PNG=$(abspath $(PB))/pictures/placement.png \
	PICTURE_HEAT_MAP="Placement Density" PICTURE_RESOLUTION=0.4 \
	$(call run_openroad,flow/common/picture.tcl) > $(PB)/logs/picture.log 2>&1
	MACRO_LEFS="$(ENGINE_PICTURE_LEFS)" PICTURE_DEF=$(EB)/2_place.def PICTURE_PNG=$(abspath $(EB))/pictures/placement.png \
	PICTURE_HEAT_MAP="Placement Density" PICTURE_RESOLUTION=0.8 \
	$(call run_openroad,flow/common/picture.tcl) > $(EB)/logs/picture.log 2>&1
	MACRO_LEFS="$(PARTITION_PICTURE_LEFS)" PICTURE_DEF=$(PB)/6_final.def PICTURE_PNG=$(abspath $(PB))/pictures/route.png \
	PICTURE_RESOLUTION=0.4 $(call run_openroad,flow/common/picture.tcl) > $(PB)/logs/picture_route.log 2>&1
	MACRO_LEFS="$(ENGINE_PICTURE_LEFS)" PICTURE_DEF=$(EB)/6_final.def PICTURE_PNG=$(abspath $(EB))/pictures/route.png \
	PICTURE_RESOLUTION=0.8 $(call run_openroad,flow/common/picture.tcl) > $(EB)/logs/picture_route.log 2>&1
	MACRO_LEFS="$(PARTITION_PICTURE_LEFS)" PICTURE_DEF=$(PB)/2_place.def PICTURE_PNG=$(abspath $(PB))/pictures/spares.png \
	PICTURE_HIGHLIGHT='spare_*' PICTURE_RESOLUTION=0.3 $(call run_picture_gui,flow/common/picture.tcl) > $(PB)/logs/picture_spares.log 2>&1
	MACRO_LEFS="$(ENGINE_PICTURE_LEFS)" PICTURE_DEF=$(EB)/2_place.def PICTURE_PNG=$(abspath $(EB))/pictures/spares.png \
	PICTURE_HIGHLIGHT='spare_*' PICTURE_RESOLUTION=0.8 $(call run_picture_gui,flow/common/picture.tcl) > $(EB)/logs/picture_spares.log 2>&1
	MACRO_LEFS="$(PARTITION_PICTURE_LEFS)" PICTURE_DEF=$(PB)/4_grt.def PICTURE_PNG=$(abspath $(PB))/pictures/congestion.png \
	PICTURE_MARKERS=$(PB)/reports/5_grt.congestion.rpt PICTURE_RESOLUTION=0.3 \
	$(call run_picture_gui,flow/common/picture.tcl) > $(PB)/logs/picture_congestion.log 2>&1
	MACRO_LEFS="$(ENGINE_PICTURE_LEFS)" PICTURE_DEF=$(EB)/4_grt.def PICTURE_PNG=$(abspath $(EB))/pictures/congestion.png \
	PICTURE_MARKERS=$(EB)/reports/5_grt.congestion.rpt PICTURE_RESOLUTION=0.6 \
	$(call run_picture_gui,flow/common/picture.tcl) > $(EB)/logs/picture_congestion.log 2>&1

# ---------------------------------------------------------------- sign-off and CI

SIGNOFF ?= signoff

# Run the whole sign-off of each level under the release bars, one level at
# a time, the partition first since the top reads its result, then the same
# for the ECO revision. The ECO layouts, the views and the project's own
# checks run beside the sign-offs. Each step calls the sign-off itself once
# its layout is built, so that only one make process at a time brings the
# layouts' stamps up to date. A failing step does not stop the others; the
# target fails at the end.
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOG := $(BUILD)/signoff.log
signoff_failed = echo "$(1)" >> $(BUILD)/signoff.failed
signoff_level = { $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff-$(1).log 2>&1 || $(call signoff_failed,$(1)); \
  grep -h "^SIGNOFF" $(BUILD)/signoff-$(1).log | sed 's/^/$(1): /'; }
signoff_phase = echo "signoff: $$(date -u '+%F %T') $(1)" | tee -a $(SIGNOFF_LOG)
ECO_OWN_VARS = BENCH_ROOT=$(ECO_TREE) CB=$(BUILD)/checks-eco PB=$(ECO_PB) EB=$(ECO_EB) NETLIST_STAGE=6_final \
  PARTITION_RUN=nnp_partition_eco ENGINE_RUN=nnp_engine_eco

.PHONY: signoff signoff-partition signoff-engine signoff-inputs signoff-eco-inputs
signoff:
	@rm -f $(BUILD)/signoff.failed $(SIGNOFF_LOG)
	@mkdir -p $(BUILD)
	@$(call signoff_phase,base layouts and partition views)
	$(MAKE) signoff-inputs || $(call signoff_failed,base layouts)
	@$(call signoff_phase,nnp_partition sign-off / ECO layouts and base own checks)
	@$(call signoff_level,nnp_partition) & \
	{ $(MAKE) signoff-eco-inputs || $(call signoff_failed,ECO layouts); \
	  $(MAKE) -k own-checks-rtl own-checks-layout > $(BUILD)/own-checks-base.log 2>&1 || $(call signoff_failed,own-checks); } ; wait
	@$(call signoff_phase,nnp_engine sign-off / views and ECO own checks)
	@$(call signoff_level,nnp_engine) & \
	{ $(MAKE) views > $(BUILD)/views.log 2>&1 || $(call signoff_failed,views); \
	  $(MAKE) -k own-checks-rtl own-checks-layout $(ECO_OWN_VARS) > $(BUILD)/own-checks-eco.log 2>&1 || $(call signoff_failed,own-checks-eco); } ; wait
	@$(call signoff_phase,nnp_partition_eco sign-off / base own checks on the sign-off)
	@$(call signoff_level,nnp_partition_eco) & \
	{ $(MAKE) -k own-checks-signoff >> $(BUILD)/own-checks-base.log 2>&1 || $(call signoff_failed,own-checks); } ; wait
	@$(call signoff_phase,nnp_engine_eco sign-off)
	@$(call signoff_level,nnp_engine_eco)
	@$(call signoff_phase,ECO own checks on the sign-off)
	$(MAKE) -k own-checks-signoff $(ECO_OWN_VARS) >> $(BUILD)/own-checks-eco.log 2>&1 || $(call signoff_failed,own-checks-eco)
	@grep -h "PASS\|FAIL" $(BUILD)/own-checks-base.log $(BUILD)/own-checks-eco.log | grep -v "^\[" | sort | uniq -c | sort -rn | head -40
	@$(call signoff_phase,end)
	@if [ -s $(BUILD)/signoff.failed ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(BUILD)/signoff.failed)"; exit 1; fi
	@echo "signoff: every level of both revisions passed"

signoff-inputs: $(PB)/6_final.def $(PB)/6_final.gds $(PARTITION_VIEWS) $(PB)/nnp_partition.lef $(EB)/6_final.def $(EB)/6_final.gds
signoff-eco-inputs: eco1-partition eco-partition-views eco2-engine

signoff-partition: $(PB)/6_final.def $(PB)/6_final.gds $(PARTITION_VIEWS) $(PB)/nnp_partition.lef
	$(SIGNOFF) run signoff/nnp_partition.toml $(SIGNOFF_FLAGS)

signoff-engine: $(EB)/6_final.def $(EB)/6_final.gds
	$(SIGNOFF) run signoff/nnp_engine.toml $(SIGNOFF_FLAGS)

# What continuous integration runs: the locked limits, design and bench of
# both levels, the partition through placement and its equivalence with the
# RTL, the early sign-off of both levels, the floorplan checks and the
# model's tests
.PHONY: ci
ci:
	$(TEST_PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
	$(MAKE) eco-patch-loads-case
	$(SIGNOFF) run signoff/nnp_partition.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-partition
	$(SIGNOFF) run signoff/nnp_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-engine
	$(MAKE) place-partition
	$(MAKE) equivalence-partition
	$(SIGNOFF) run signoff/nnp_partition.toml --early $(PB)/2_place.def
	$(MAKE) ABSTRACT_SOURCE=2_place place-engine
	$(SIGNOFF) run signoff/nnp_engine.toml --early $(BUILD)/placed-views/engine/2_place.def
	$(MAKE) ABSTRACT_SOURCE=2_place check-floorplan

include mk/checks.mk
include mk/eco.mk
include mk/views.mk
include mk/eco_layout.mk
include mk/eco_signoff.mk
include mk/spares.mk
include mk/metal_layout.mk

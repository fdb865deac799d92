# ECO layouts

include tools/eco.mk

# Each ECO starts from the routed base of its level and writes its layout
# under the base's file names. The top's ECO revision holds ECO 1 in every
# partition, so its GDS takes the patched partition's.
ECO_PARTITION_START ?= $(PB)
ECO_ENGINE_START ?= $(EB)
ECO_PARTITION_VIEWS ?= $(ECO_PB)
ECO_PB := $(ECO_BUILD)/partition
ECO_EB := $(ECO_BUILD)/engine
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_PARTITION_LIMIT := 250
ECO_ENGINE_LIMIT := 400

eco_partition_rtl = $(sort $(wildcard $(ECO_TREE)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_TREE)/rtl/partition/*.sv))
eco_engine_rtl = $(sort $(wildcard $(ECO_TREE)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_TREE)/rtl/engine/*.sv)) \
  $(ECO_TREE)/rtl/partition/nnp_partition.sv
ECO_PARTITION_LIBS := $(CELL_LIBS) $(foreach m,$(PARTITION_MACROS),$(LIB_DIR)/$(m).lib)
ECO_ENGINE_LIBS := $(CELL_LIBS) $(foreach m,$(ENGINE_MACROS),$(LIB_DIR)/$(m).lib) $(ECO_PARTITION_VIEWS)/nnp_partition_slow.lib
ECO_STAGE_SCRIPTS := flow/eco/patch.tcl flow/common/libraries.tcl flow/common/checks.tcl flow/common/report.tcl \
  flow/common/clock_tree.tcl $(ECO_HOOK) $(ROUTE_HOOK)

# Synthesize the patched RTL in a build of its own
.PHONY: eco-synth-partition eco-synth-engine
eco-synth-partition: eco-tree
	@$(MAKE) --no-print-directory synth-partition BUILD=$(ECO_SYNTH) THREADS=$(THREADS) PARTITION_RTL="$(eco_partition_rtl)"

eco-synth-engine: eco-tree
	@mkdir -p $(ECO_SYNTH)/engine
	@SYNTH_STAGES=$(abspath $(ECO_SYNTH))/engine/equivalence/in/stages \
	$(MAKE) --no-print-directory synth-engine BUILD=$(ECO_SYNTH) THREADS=$(THREADS) ENGINE_RTL="$(eco_engine_rtl)"

# ---------------------------------------------------------------- ECO 1, partition

$(ECO_PB)/cone.stamp: eco-synth-partition FORCE
	$(call stamp,$(ECO_SYNTH)/partition/1_synth.v $(ECO_PARTITION_START)/6_final.v scripts/eco_cone.py,$(ECO_PARTITION_LIBS))

$(ECO_PB)/eco.patch: $(ECO_PB)/cone.stamp
	@echo "eco-partition: changed logic of the patched RTL"
	@mkdir -p $(ECO_PB)/logs
	$(PYTHON) scripts/eco_cone.py --layout $(ECO_PARTITION_START)/6_final.v --patched $(ECO_SYNTH)/partition/1_synth.v \
	  --liberty $(ECO_PARTITION_LIBS) --prefix eco1 --limit $(ECO_PARTITION_LIMIT) --out $@.tmp \
	  > $(ECO_PB)/logs/cone.log 2>&1 || { tail -5 $(ECO_PB)/logs/cone.log; exit 1; }
	@mv $@.tmp $@
	@grep -h "changed and\|copied\|PASS" $(ECO_PB)/logs/cone.log | cut -c1-160

$(ECO_PB)/eco.stamp: $(ECO_PB)/cone.stamp FORCE
	$(call stamp,$(ECO_PB)/cone.stamp $(ECO_PARTITION_START)/final.stamp flow/eco/partition.tcl $(ECO_STAGE_SCRIPTS),$(LAYOUT_CORNERS))

$(ECO_PB)/6_final.odb: $(ECO_PB)/eco.stamp $(ECO_PB)/eco.patch $(PARTITION_CORNER_LIBS)
	@echo "eco-partition: patch, place and route on the routed partition"
	$(partition_corner_env) RESULTS=$(abspath $(ECO_PB)) ECO_START=$(abspath $(ECO_PARTITION_START))/6_final.odb \
	ECO_PATCH=$(abspath $(ECO_PB))/eco.patch \
	$(call run_pnr_eco,flow/eco/partition.tcl) > $(ECO_PB)/logs/eco.log 2>&1 || { tail -20 $(ECO_PB)/logs/eco.log; exit 1; }
	@grep -h "^eco: " $(ECO_PB)/logs/eco.log
$(ECO_PB)/6_final.def $(ECO_PB)/6_final.v $(ECO_PB)/6_final.spef: $(ECO_PB)/6_final.odb
	@test -f $@

$(ECO_PB)/cells.txt: $(ECO_PB)/6_final.def scripts/eco_cells.py
	$(PYTHON) scripts/eco_cells.py $(ECO_PARTITION_START)/6_final.def $< --limit $(ECO_PARTITION_LIMIT) --table $@.tmp
	@mv $@.tmp $@

$(ECO_PB)/6_final.gds: $(ECO_PB)/6_final.def flow/common/stream.py
	@echo "eco-partition: GDS merge"
	$(call run_stream,$<,nnp_partition,$@.tmp,$(CELL_LEFS) $(foreach m,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef),$(CELL_GDS)) \
	  > $(ECO_PB)/logs/gds.log 2>&1 || { tail -20 $(ECO_PB)/logs/gds.log; exit 1; }
	@mv $@.tmp $@

# Prove the patched layout against the patched RTL, as the base placement
# is proved against the base RTL
ECO_PEQ := $(ECO_PB)/equivalence

$(ECO_PEQ)/in/ref.v: $(ECO_BUILD)/applied.txt
	@mkdir -p $(ECO_PEQ)/in
	$(call eq_reference,nnp_partition,$(ECO_PARTITION_LIBS),scan_out,$@,$(eco_partition_rtl)) \
	  > $(ECO_PEQ)/ref.log 2>&1 || { tail $(ECO_PEQ)/ref.log; exit 1; }

$(ECO_PEQ)/in/net.v: $(ECO_PB)/6_final.v flow/common/drop_ports.py
	@mkdir -p $(ECO_PEQ)/in
	$(PYTHON) flow/common/drop_ports.py $< $@ scan_out

.PHONY: eco-equivalence-partition
eco-equivalence-partition: $(ECO_PEQ)/in/ref.v $(ECO_PEQ)/in/net.v
	@echo "eco-equivalence-partition: ECO 1 layout against the patched RTL"
	rm -rf $(ECO_PEQ)/in/stages
	cp -r $(ECO_SYNTH)/partition/equivalence/in/stages $(ECO_PEQ)/in/stages
	$(file >$(ECO_PEQ)/job.yaml,$(call eq_job,nnp_partition,$(ECO_PARTITION_LIBS),core_clk,))
	$(call run_equivalence,$(realpath $(ECO_PEQ)))

.PHONY: eco1-partition
eco1-partition: $(ECO_PB)/6_final.gds $(ECO_PB)/cells.txt

# ---------------------------------------------------------------- ECO 2, top

$(ECO_EB)/cone.stamp: eco-synth-engine FORCE
	$(call stamp,$(ECO_SYNTH)/engine/1_synth.v $(ECO_ENGINE_START)/6_final.v scripts/eco_cone.py,$(ECO_ENGINE_LIBS))

$(ECO_EB)/eco.patch: $(ECO_EB)/cone.stamp
	@echo "eco-engine: changed logic of the patched RTL"
	@mkdir -p $(ECO_EB)/logs
	$(PYTHON) scripts/eco_cone.py --layout $(ECO_ENGINE_START)/6_final.v --patched $(ECO_SYNTH)/engine/1_synth.v \
	  --liberty $(ECO_ENGINE_LIBS) --prefix eco2 --limit $(ECO_ENGINE_LIMIT) --out $@.tmp \
	  > $(ECO_EB)/logs/cone.log 2>&1 || { tail -5 $(ECO_EB)/logs/cone.log; exit 1; }
	@mv $@.tmp $@
	@grep -h "changed and\|copied\|PASS" $(ECO_EB)/logs/cone.log | cut -c1-160

# The partition's stamp is read here, so it is brought up to date first
$(ECO_EB)/eco.stamp: $(ECO_EB)/cone.stamp $(ECO_PB)/eco.stamp FORCE
	$(call stamp,$(ECO_EB)/cone.stamp $(ECO_ENGINE_START)/final.stamp $(ECO_PB)/eco.stamp flow/eco/engine.tcl $(ECO_STAGE_SCRIPTS),$(LAYOUT_CORNERS))

# The top places the patched partition's views; ECO 1 moves no pin, so the
# base floorplan takes them unchanged
eco_engine_env = $(engine_corner_env) \
  MACRO_LEFS="$(foreach m,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(abspath $(ECO_PARTITION_VIEWS))/nnp_partition.lef" \
  MACRO_LIBS="$(foreach m,$(ENGINE_MACROS),$(abspath $(MB))/$(m)_CORNER.lib) $(abspath $(ECO_PARTITION_VIEWS))/nnp_partition_CORNER.lib"

$(ECO_EB)/6_final.odb: $(ECO_EB)/eco.stamp $(ECO_EB)/eco.patch $(ENGINE_CORNER_LIBS) $(foreach corner,$(CORNERS),$(ECO_PARTITION_VIEWS)/nnp_partition_$(corner).lib)
	@echo "eco-engine: patch, place and route on the routed top"
	$(eco_engine_env) RESULTS=$(abspath $(ECO_EB)) ECO_START=$(abspath $(ECO_ENGINE_START))/6_final.odb \
	ECO_PATCH=$(abspath $(ECO_EB))/eco.patch \
	$(call run_pnr_eco,flow/eco/engine.tcl) > $(ECO_EB)/logs/eco.log 2>&1 || { tail -20 $(ECO_EB)/logs/eco.log; exit 1; }
	@grep -h "^eco: " $(ECO_EB)/logs/eco.log
$(ECO_EB)/6_final.def $(ECO_EB)/6_final.v $(ECO_EB)/6_final.spef: $(ECO_EB)/6_final.odb
	@test -f $@

$(ECO_EB)/cells.txt: $(ECO_EB)/6_final.def scripts/eco_cells.py
	$(PYTHON) scripts/eco_cells.py $(ECO_ENGINE_START)/6_final.def $< --limit $(ECO_ENGINE_LIMIT) --table $@.tmp
	@mv $@.tmp $@

$(ECO_EB)/6_final.gds: $(ECO_EB)/6_final.def $(ECO_PB)/6_final.gds flow/common/stream.py
	@echo "eco-engine: GDS merge"
	$(call run_stream,$<,nnp_engine,$@.tmp,$(CELL_LEFS) $(foreach m,$(ENGINE_MACROS) $(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	  $(ECO_PARTITION_VIEWS)/nnp_partition.lef,$(CELL_GDS) $(ECO_PB)/6_final.gds) > $(ECO_EB)/logs/gds.log 2>&1 || { tail -20 $(ECO_EB)/logs/gds.log; exit 1; }
	@mv $@.tmp $@

# Prove the patched top against the patched RTL. The partitions are boxes,
# and a copy of the netlist takes their scan inputs from the top's ports
# again, as the RTL does, since the chains' stitching rewired them.
ECO_EEQ := $(ECO_EB)/equivalence
ECO_ENGINE_EQ_LIBS := $(CELL_LIBS) $(foreach m,$(ENGINE_MACROS),$(LIB_DIR)/$(m).lib)

$(ECO_EEQ)/in/ref.v: $(ECO_BUILD)/applied.txt
	@mkdir -p $(ECO_EEQ)/in
	$(call eco_boxed_reference,nnp_engine,$(ECO_ENGINE_EQ_LIBS),nnp_partition,scan_out,$@,$(eco_engine_rtl)) \
	  > $(ECO_EEQ)/ref.log 2>&1 || { tail $(ECO_EEQ)/ref.log; exit 1; }

$(ECO_EEQ)/in/net.v: $(ECO_EB)/6_final.v flow/common/drop_ports.py scripts/rejoin_scan_inputs.py
	@mkdir -p $(ECO_EEQ)/in
	$(PYTHON) flow/common/drop_ports.py $< $@.tmp scan_out
	$(PYTHON) scripts/rejoin_scan_inputs.py $@.tmp $@ --instances u_part0 u_part1 u_part2 u_part3
	@rm -f $@.tmp

.PHONY: eco-equivalence-engine
eco-equivalence-engine: $(ECO_EEQ)/in/ref.v $(ECO_EEQ)/in/net.v
	@echo "eco-equivalence-engine: ECO 2 layout against the patched RTL"
	rm -rf $(ECO_EEQ)/in/stages
	cp -r $(ECO_SYNTH)/engine/equivalence/in/stages $(ECO_EEQ)/in/stages
	$(file >$(ECO_EEQ)/job.yaml,$(call eq_job,nnp_engine,$(ECO_ENGINE_EQ_LIBS),core_clk fab_clk,$(ECO_ENGINE_EQ_OPTIONS)))
	$(call run_equivalence,$(realpath $(ECO_EEQ)))

.PHONY: eco2-engine
eco2-engine: $(ECO_EB)/6_final.gds $(ECO_EB)/cells.txt

# Every gate of a patch must drive a load. The check must name the eight
# unloaded gates of the case (in CI too), and pass both written patches. It
# reads the patches as built and makes none, since the ECO revision's own
# checks set the base folders to the ECO layouts; a missing patch fails it.
.PHONY: eco-patch-loads-case eco-patch-loads
eco-patch-loads-case:
	@mkdir -p $(ECO_BUILD)/patch-loads
	@if $(PYTHON) scripts/eco_cone.py --check-patch tests/cases/eco_unloaded.patch > $(ECO_BUILD)/patch-loads/case.log 2>&1; then \
	  echo "eco-patch-loads: FAIL, the check passed the case's unloaded gates"; exit 1; fi
	@grep -q "FAIL, 8 new gates drive no load: eco2_g113 eco2_g114 eco2_g116 eco2_g117 eco2_g118 eco2_g119 eco2_g120 eco2_g121$$" \
	  $(ECO_BUILD)/patch-loads/case.log || { cat $(ECO_BUILD)/patch-loads/case.log; echo "eco-patch-loads: FAIL, the case failed without naming its eight gates"; exit 1; }
	@echo "eco-patch-loads: the case's eight unloaded gates were named"

eco-patch-loads: eco-patch-loads-case
	$(PYTHON) scripts/eco_cone.py --check-patch $(ECO_PB)/eco.patch
	$(PYTHON) scripts/eco_cone.py --check-patch $(ECO_EB)/eco.patch
	@echo "eco-patch-loads: PASS, the case's eight unloaded gates were named and both patches load every gate"

# The patches belong to the ECO revision, so only its own checks run this
own-checks-layout: $(if $(filter $(ECO_TREE),$(BENCH_ROOT)),eco-patch-loads)

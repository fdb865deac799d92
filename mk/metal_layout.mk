# Metal-only ECO layouts

include tools/spares.mk

# Each change starts from the routed base of its level and takes the cone
# that the all-layer stage extracts there, mapped onto the spare types. The
# top takes the metal-only partition's views and GDS. These stages time the
# functional mode where they can, as sign-off does, since they repair
# nothing and the layout mode's margins on the paths that the changes
# lengthen are for the base alone.
METAL_BUILD := $(BUILD)/metal
MPB := $(METAL_BUILD)/partition
MEB := $(METAL_BUILD)/engine
METAL_STAGE_SCRIPTS := flow/eco/metal.tcl $(ECO_STAGE_SCRIPTS)

# Map a level's patch: $(1) build folder, $(2) cone patch, $(3) libraries,
# $(4) prefix, $(5) environment of the base layout. The mapper is given each
# input's arrival and each output's required time in the base layout.
define spare_map_rules
$(1)/spare.patch: $(2) $(ECO_START_$(4))/6_final.odb scripts/spare_map.py flow/eco/patch_times.tcl mk/spares.mk tools/spares.mk
	@echo "metal: $(4) patch mapped onto the spare types"
	@mkdir -p $(1)/logs
	$(PYTHON) scripts/spare_map.py extract --patch $(2) --liberty $(3) --module $(1)/patch_logic.v --ports $(1)/patch_ports.txt \
	  > $(1)/logs/map.log 2>&1 || { tail -5 $(1)/logs/map.log; exit 1; }
	$(5) SIGNOFF_MODE=$$(METAL_MODE_$(4)) ECO_START=$(abspath $(ECO_START_$(4)))/6_final.odb PATCH_PORTS=$(abspath $(1))/patch_ports.txt \
	PATCH_SDC=$(abspath $(1))/patch_times.sdc $$(call run_pnr_eco,flow/eco/patch_times.tcl) > $(1)/logs/times.log 2>&1 \
	  || { tail -5 $(1)/logs/times.log; exit 1; }
	@grep -h "^times:" $(1)/logs/times.log
	$$(call spare_map_synth,$(1)/patch_logic.v,$(1)/patch_mapped.v,$(1)/patch_times.sdc,$$(SPARE_SCARCE_$(4))) > $(1)/logs/map_synth.log 2>&1 \
	  || { tail -5 $(1)/logs/map_synth.log; exit 1; }
	@grep -q "$$(SPARE_MAP_PROVED)" $(1)/logs/map_synth.log || { echo "metal: synthesis did not prove the mapped logic"; exit 1; }
	@grep -h "FLOW-040" $(1)/logs/map_synth.log | cut -c1-160
	$(PYTHON) scripts/spare_map.py merge --patch $(2) --liberty $(3) --module $(1)/patch_logic.v --mapped $(1)/patch_mapped.v \
	  --types $$(SPARE_TYPE_NAMES) --prefix $(4) --out $$@.tmp >> $(1)/logs/map.log 2>&1 || { tail -5 $(1)/logs/map.log; exit 1; }
	@mv $$@.tmp $$@
	@grep -h "spare gates\|  [0-9]" $(1)/logs/map.log
endef
SPARE_TYPE_NAMES = $(foreach type,$(SPARE_LOGIC),$(type)_ASAP7_75t_L)
# The partition's general clusters hold dozens of each general type. Of the
# wider types, only AO332x1 comes in numbers, in the arbiter cluster.
SPARE_SCARCE_eco1 := $(foreach type,INVx1 AND3x1 OR3x1 AO21x1 AO32x1 OA332x1 MAJx2,$(type)_ASAP7_75t_L)
# The top holds four AO332x1 and three MAJx2
SPARE_SCARCE_eco2 := AO332x1_ASAP7_75t_L MAJx2_ASAP7_75t_L
# Mode of the timing that maps and judges each change. The top's
# functional mode stops the router's session at the search for the port
# registers behind the partitions' views, so the top takes the layout
# mode, which differs from it only in leaving scan_en free.
METAL_MODE_eco1 := func
METAL_MODE_eco2 := layout
ECO_START_eco1 = $(ECO_PARTITION_START)
ECO_START_eco2 = $(ECO_ENGINE_START)
$(eval $(call spare_map_rules,$(MPB),$(ECO_PB)/eco.patch,$(ECO_PARTITION_LIBS),eco1,$$(partition_corner_env)))
$(eval $(call spare_map_rules,$(MEB),$(ECO_EB)/eco.patch,$(ECO_ENGINE_LIBS),eco2,$$(engine_corner_env)))

# ---------------------------------------------------------------- ECO 1, partition

$(MPB)/6_final.odb: $(MPB)/spare.patch $(ECO_PARTITION_START)/6_final.odb $(METAL_STAGE_SCRIPTS) $(PARTITION_CORNER_LIBS)
	@echo "metal-partition: ECO 1 on the partition's spares"
	$(partition_corner_env) SIGNOFF_MODE=$(METAL_MODE_eco1) RESULTS=$(abspath $(MPB)) ECO_START=$(abspath $(ECO_PARTITION_START))/6_final.odb \
	ECO_PATCH=$(abspath $(MPB))/spare.patch ECO_LEVEL=partition \
	$(call run_pnr_eco,flow/eco/metal.tcl) > $(MPB)/logs/eco.log 2>&1 || { tail -20 $(MPB)/logs/eco.log; exit 1; }
	@grep -h "^eco: " $(MPB)/logs/eco.log
$(MPB)/6_final.def $(MPB)/6_final.v $(MPB)/6_final.spef: $(MPB)/6_final.odb
	@test -f $@

$(MPB)/6_final.gds: $(MPB)/6_final.def flow/common/stream.py
	@echo "metal-partition: GDS merge"
	$(call run_stream,$<,nnp_partition,$@.tmp,$(CELL_LEFS) $(foreach m,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef),$(CELL_GDS)) \
	  > $(MPB)/logs/gds.log 2>&1 || { tail -20 $(MPB)/logs/gds.log; exit 1; }
	@mv $@.tmp $@

$(MPB)/nnp_partition_%.lib: $(MPB)/6_final.odb $(PB)/nnp_partition.views.sdc flow/partition/abstract.tcl $(PARTITION_CORNER_LIBS)
	@echo "metal-partition: $* view"
	$(partition_env) RESULTS=$(abspath $(MPB)) CORNERS=$* VIEW_SDC=$(abspath $(PB))/nnp_partition.views.sdc ABSTRACT_SOURCE=6_final \
	MACRO_LIBS="$(foreach m,$(PARTITION_MACROS),$(abspath $(MB))/$(m)_CORNER.lib)" \
	$(call run_pnr,flow/partition/abstract.tcl) > $(MPB)/logs/abstract_$*.log 2>&1 || { tail -20 $(MPB)/logs/abstract_$*.log; exit 1; }
	@grep -h "^abstract:" $(MPB)/logs/abstract_$*.log
$(MPB)/nnp_partition.lef: $(MPB)/nnp_partition_slow.lib
	@test -f $@

MPEQ := $(MPB)/equivalence
$(MPEQ)/in/ref.v: $(ECO_PEQ)/in/ref.v
	@mkdir -p $(MPEQ)/in
	cp $< $@
$(MPEQ)/in/net.v: $(MPB)/6_final.v flow/common/drop_ports.py
	@mkdir -p $(MPEQ)/in
	$(PYTHON) flow/common/drop_ports.py $< $@ scan_out

.PHONY: metal-equivalence-partition metal1-partition metal-partition-views
metal-equivalence-partition: $(MPEQ)/in/ref.v $(MPEQ)/in/net.v
	@echo "metal-equivalence-partition: metal-only ECO 1 layout against the patched RTL"
	rm -rf $(MPEQ)/in/stages
	cp -r $(ECO_SYNTH)/partition/equivalence/in/stages $(MPEQ)/in/stages
	$(file >$(MPEQ)/job.yaml,$(call eq_job,nnp_partition,$(ECO_PARTITION_LIBS),core_clk,))
	$(call run_equivalence,$(realpath $(MPEQ)))

metal1-partition: $(MPB)/6_final.gds
metal-partition-views: $(foreach corner,$(CORNERS),$(MPB)/nnp_partition_$(corner).lib) $(MPB)/nnp_partition.lef

# ---------------------------------------------------------------- ECO 2, top

# The top holds the ECO 1 partition that the revision delivers: the
# metal-only one, or the all-layer one where ECO 1 missed metal-only
METAL_PARTITION ?= $(MPB)

# Drive the new nets that cross a partition through a pair of strong spares
METAL_LONG_NETS ?= 0
metal_engine_env = $(engine_corner_env) \
  MACRO_LEFS="$(foreach m,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(abspath $(METAL_PARTITION))/nnp_partition.lef" \
  MACRO_LIBS="$(foreach m,$(ENGINE_MACROS),$(abspath $(MB))/$(m)_CORNER.lib) $(abspath $(METAL_PARTITION))/nnp_partition_CORNER.lib"

$(MEB)/6_final.odb: $(MEB)/spare.patch $(ECO_ENGINE_START)/6_final.odb $(METAL_STAGE_SCRIPTS) $(ENGINE_CORNER_LIBS) \
  $(foreach corner,$(CORNERS),$(METAL_PARTITION)/nnp_partition_$(corner).lib)
	@echo "metal-engine: ECO 2 on the top's spares"
	$(metal_engine_env) SIGNOFF_MODE=$(METAL_MODE_eco2) ECO_LONG_NETS=$(METAL_LONG_NETS) RESULTS=$(abspath $(MEB)) ECO_START=$(abspath $(ECO_ENGINE_START))/6_final.odb \
	ECO_PATCH=$(abspath $(MEB))/spare.patch ECO_LEVEL=engine \
	$(call run_pnr_eco,flow/eco/metal.tcl) > $(MEB)/logs/eco.log 2>&1 || { tail -20 $(MEB)/logs/eco.log; exit 1; }
	@grep -h "^eco: " $(MEB)/logs/eco.log
$(MEB)/6_final.def $(MEB)/6_final.v $(MEB)/6_final.spef: $(MEB)/6_final.odb
	@test -f $@

$(MEB)/6_final.gds: $(MEB)/6_final.def $(METAL_PARTITION)/6_final.gds flow/common/stream.py
	@echo "metal-engine: GDS merge"
	$(call run_stream,$<,nnp_engine,$@.tmp,$(CELL_LEFS) $(foreach m,$(ENGINE_MACROS) $(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	  $(METAL_PARTITION)/nnp_partition.lef,$(CELL_GDS) $(METAL_PARTITION)/6_final.gds) > $(MEB)/logs/gds.log 2>&1 || { tail -20 $(MEB)/logs/gds.log; exit 1; }
	@mv $@.tmp $@

MEEQ := $(MEB)/equivalence
$(MEEQ)/in/ref.v: $(ECO_EEQ)/in/ref.v
	@mkdir -p $(MEEQ)/in
	cp $< $@
$(MEEQ)/in/net.v: $(MEB)/6_final.v flow/common/drop_ports.py scripts/rejoin_scan_inputs.py
	@mkdir -p $(MEEQ)/in
	$(PYTHON) flow/common/drop_ports.py $< $@.tmp scan_out
	$(PYTHON) scripts/rejoin_scan_inputs.py $@.tmp $@ --instances u_part0 u_part1 u_part2 u_part3
	@rm -f $@.tmp

.PHONY: metal-equivalence-engine metal2-engine
metal-equivalence-engine: $(MEEQ)/in/ref.v $(MEEQ)/in/net.v
	@echo "metal-equivalence-engine: metal-only ECO 2 layout against the patched RTL"
	rm -rf $(MEEQ)/in/stages
	cp -r $(ECO_SYNTH)/engine/equivalence/in/stages $(MEEQ)/in/stages
	$(file >$(MEEQ)/job.yaml,$(call eq_job,nnp_engine,$(ECO_ENGINE_EQ_LIBS),core_clk fab_clk,$(ECO_ENGINE_EQ_OPTIONS)))
	$(call run_equivalence,$(realpath $(MEEQ)))

metal2-engine: $(MEB)/6_final.gds

# ---------------------------------------------------------------- sign-off and own checks

METAL_OWN_VARS = BENCH_ROOT=$(ECO_TREE) CB=$(BUILD)/checks-metal PB=$(MPB) EB=$(MEB) NETLIST_STAGE=6_final \
  PARTITION_RUN=nnp_partition_eco_metal ENGINE_RUN=nnp_engine_eco_metal

.PHONY: signoff-partition-metal signoff-engine-metal own-checks-metal
signoff-partition-metal: metal1-partition metal-partition-views
	$(SIGNOFF) run signoff/nnp_partition_eco_metal.toml $(SIGNOFF_FLAGS)

signoff-engine-metal: metal2-engine
	$(SIGNOFF) run signoff/nnp_engine_eco_metal.toml $(SIGNOFF_FLAGS)

own-checks-metal: eco-tree
	$(MAKE) -k own-checks $(METAL_OWN_VARS)

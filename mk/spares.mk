# Spare cells

# Types that spare clusters hold: those of a general cluster, and the wider
# AND-OR and OR-AND gates that stand in for the muxes of the known changes in
# their own clusters. Gates are LVT, so that a path through spares loses less
# than through the RVT cells that it replaces, and the flops are the scan
# type of most registers.
SPARE_LOGIC := INVx1 INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 AND3x1 OR2x2 OR3x1 AOI21x1 OAI21x1 AOI22x1 \
  AO21x1 AO22x1 AO32x1 AO332x1 OA332x1 MAJx2 XOR2x1 XNOR2x1
SPARE_TYPES := $(foreach type,$(SPARE_LOGIC),$(type)_ASAP7_75t_L) SDFHx1_ASAP7_75t_R
SPARE_TIE := TIELOx1_ASAP7_75t_R

# Synthesis onto the spare types: the plain twin of the spare flop, the ties
# and the instantiated clock gate stay free, every other cell is barred
SPARE_SYNTH_KEEP := $(filter-out SDFH%,$(SPARE_TYPES)) DFFHQNx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L ICGx1_ASAP7_75t_R
comma := ,
spare_synth_dont_use = $(or $(shell $(PYTHON) scripts/spare_types.py --keep $(subst $(eval) ,$(comma),$(strip $(SPARE_SYNTH_KEEP))) $(CELL_LIBS)),$(error spare types: no list of barred cells))
SPARE_BUILD := $(BUILD)/spares
SPARE_SYNTH := $(SPARE_BUILD)/synth

# Map each patched level onto the spare types in a build of its own
.PHONY: spare-synth-partition spare-synth-engine
spare-synth-partition: eco-tree
	@$(MAKE) --no-print-directory synth-partition BUILD=$(SPARE_SYNTH) THREADS=$(THREADS) \
	  PARTITION_RTL="$(eco_partition_rtl)" SYNTH_DONT_USE="$(spare_synth_dont_use)"

spare-synth-engine: eco-tree
	@$(MAKE) --no-print-directory synth-engine BUILD=$(SPARE_SYNTH) THREADS=$(THREADS) \
	  ENGINE_RTL="$(eco_engine_rtl)" SYNTH_DONT_USE="$(spare_synth_dont_use)"

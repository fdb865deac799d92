# Synthesis onto the spare types

# Map the logic of a patch, written as a module of its own, onto the spare
# types: $(1) Verilog, $(2) netlist out, $(3) constraints. Synthesis proves
# its netlist equal to its input and says so in its log.
spare_map_synth = $(SYNTH) --top spare_patch $(foreach lib,$(CELL_LIBS),--lib $(lib)) \
  $(foreach cell,$(spare_synth_dont_use),--dont-use $(cell)) --sdc $(3) --threads $(THREADS) -o $(2) $(1)
SPARE_MAP_PROVED := self-check: proved

# Synthesis onto the spare types

# Map the logic of a patch, written as a module of its own, onto the spare
# types for speed: $(1) Verilog, $(2) netlist out, $(3) constraints, $(4)
# types that the level holds too few of.
# Synthesis proves its netlist equal to its input and says so in its log.
spare_map_synth = $(SYNTH) --top spare_patch --goal speed --effort 3 $(foreach lib,$(CELL_LIBS),--lib $(lib)) \
  $(foreach cell,$(spare_synth_dont_use) $(4),--dont-use $(cell)) --sdc $(3) --threads $(THREADS) -o $(2) $(1)
SPARE_MAP_PROVED := self-check: proved

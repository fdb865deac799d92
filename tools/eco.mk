# Router sessions of the functional ECOs

# An ECO stage times its start layout on extracted parasitics and then
# joins new pins to those nets, whose parasitics then lack the pins
# (STA-3192). The stage extracts again after routing, before any figure
# that it reports or repairs by.
PNR_ECO_FLAGS := --allow STA-3192
run_pnr_eco = $(PNR) $(PNR_ECO_FLAGS) $(PNR_CORNER_FLAGS) $(PNR_ROUTE_FLAGS) $(PNR_FLAGS) $(1)

# Settings that the stages source: the route retry and the repair around
# the new logic
export ECO_HOOK := $(CURDIR)/tools/hooks/eco_settings.tcl

# Equivalence of the patched top. The partitions stay black boxes, compared
# at their pins, and with two clocks the checker's control rule is off, so
# glitches and crossings are left to other checks.
eco_boxed_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) --blackbox $(3) --remove-port $(4) \
  -o $(5) --findings $(5).findings $(6)
ECO_ENGINE_EQ_OPTIONS := control_rule: off

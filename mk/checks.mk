# Own checks

include tools/checks.mk

CB ?= $(BUILD)/checks
# Source tree of the RTL checks; the ECO revision's is the patched copy
BENCH_ROOT ?= .
CHECK_CPUS ?= 0-3
CHECK_SEEDS ?= 1,2,3
SIGNOFF_OUT ?= $(BUILD)/signoff
pinned = taskset -c $(CHECK_CPUS)
run_check_openroad = QT_QPA_PLATFORM=offscreen $(pinned) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1)
STA ?= sta
run_sta = $(pinned) $(STA) -no_init -no_splash -threads $(THREADS) -exit $(1)

MACRO_MODELS := $(sort $(wildcard sim/macros/*.sv))
ICG_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PARTITION_MACRO_LEFS = $(foreach m,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
ENGINE_MACRO_LEFS = $(foreach m,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PB)/nnp_partition.lef
CHECK_MACRO_LIBS = $(foreach m,$(PARTITION_MACROS) $(ENGINE_MACROS),$(LIB_DIR)/$(m).lib)
corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

# Reset X check on the RTL, with the kit's clock-gate model
xcheck_files_engine = $(sort $(wildcard $(addprefix $(BENCH_ROOT)/,rtl/common/*.sv rtl/engine/*.sv rtl/partition/*.sv))) $(MACRO_MODELS) $(ICG_MODEL)
xcheck_files_partition = $(sort $(wildcard $(addprefix $(BENCH_ROOT)/,rtl/common/*.sv rtl/partition/*.sv))) $(MACRO_MODELS) $(ICG_MODEL)

.PHONY: xcheck xcheck-engine xcheck-partition
xcheck: xcheck-partition xcheck-engine
xcheck-partition xcheck-engine: xcheck-%:
	$(pinned) $(PYTHON) scripts/run_sim.py xcheck-$* --seeds $(CHECK_SEEDS) --pass-line "xcheck: PASS" \
	  --timeout 600 --logs $(CB)/xcheck \
	  --simulator "$(call check_sim,$*_xcheck_tb,$(xcheck_files_$*) tests/xcheck/$*_xcheck_tb.sv)"

# Table-bank arbitration: a monitor on each partition's crossbar inside the
# engine bench, and the crossbar alone with directed and random conflicts.
# The crossbar run stops at elaboration if an instance port is left open.
BANK_RUNS ?= bank0 edge conflict lanes_apart workload
bank_bench_files = $(addprefix $(BENCH_ROOT)/,$(shell $(PYTHON) -c 'import json; print(*json.load(open("$(BENCH_ROOT)/designs/nnp_engine.json"))["files"])') \
  $(addprefix sim/macros/,$(notdir $(MACRO_MODELS))) tb/nnp_engine_tb.sv tb/nnp_engine_bank_tb.sv) $(ICG_MODEL)

.PHONY: bench-banks
bench-banks:
	@mkdir -p $(CB)/banks
	@status=0; \
	$(pinned) $(PYTHON) scripts/run_sim.py bank-xbar --pass-line "BENCH PASS" --timeout 300 --logs $(CB)/banks \
	  --simulator "$(call check_sim_pins,bank_xbar_tb,$(BENCH_ROOT)/rtl/partition/bank_xbar.sv $(BENCH_ROOT)/tb/bank_xbar_tb.sv)" || status=1; \
	for run in $(BANK_RUNS); do \
	  $(pinned) $(PYTHON) scripts/run_sim.py bank-monitor-$$run --pass-line "BENCH PASS" --timeout 600 --logs $(CB)/banks \
	    --simulator "$(call check_sim,nnp_engine_bank_tb,$(bank_bench_files) +test=$$run +cases=$(BENCH_ROOT)/tests/cases)" || status=1; \
	done; \
	exit $$status

# ECO 1's crossbar under two bad inputs, each of which must fail: the base
# bench, which leaves clk and rst_n open, must stop at elaboration, and a
# copy of the RTL whose lead never moves must fail the ECO bench.
XBAR_FAULT := $(CB)/xbar-fault
xbar_fault_sim = $(pinned) $(PYTHON) scripts/run_sim.py $(1) --pass-line "BENCH PASS" --timeout 300 --logs $(XBAR_FAULT) \
  --simulator "$(call check_sim_pins,bank_xbar_tb,$(2))"

.PHONY: bench-xbar-fault
bench-xbar-fault: eco-tree
	@rm -rf $(XBAR_FAULT)
	@mkdir -p $(XBAR_FAULT)/rtl/partition
	@if $(call xbar_fault_sim,xbar-fault-ports,$(ECO_TREE)/rtl/partition/bank_xbar.sv tb/bank_xbar_tb.sv); then \
	  echo "bench-xbar-fault: FAIL, the crossbar bench passed with clk and rst_n open"; exit 1; \
	fi
	@grep "$(CHECK_PIN_MESSAGE)" $(XBAR_FAULT)/xbar-fault-ports_seed1.log \
	  || { echo "bench-xbar-fault: FAIL, the open ports failed without a pin message"; exit 1; }
	@cp $(ECO_TREE)/rtl/partition/bank_xbar.sv $(XBAR_FAULT)/rtl/partition/
	patch -p1 --batch --forward --fuzz=0 --quiet -d $(XBAR_FAULT) < tests/cases/xbar_lead_stuck.patch
	@if $(call xbar_fault_sim,xbar-fault-stuck,$(XBAR_FAULT)/rtl/partition/bank_xbar.sv $(ECO_TREE)/tb/bank_xbar_tb.sv); then \
	  echo "bench-xbar-fault: FAIL, the ECO bench passed a lead that never moves"; exit 1; \
	fi
	@grep "BENCH FAIL bank_xbar" $(XBAR_FAULT)/xbar-fault-stuck_seed1.log \
	  || { echo "bench-xbar-fault: FAIL, the stuck lead failed without the bench's verdict"; exit 1; }
	@echo "bench-xbar-fault: PASS, the crossbar bench caught the open ports and the stuck lead"

# Forward budget: each record timed from nbr_* to its first G at the
# contraction array, inside the engine bench. The fault run adds register
# stages to the ingress of a copy of the RTL and must see the budget fail.
BUDGET_RUNS ?= latency workload edge
BUDGET_FAULT_RUN ?= latency
budget_bench_files = $(addprefix $(1)/,$(shell $(PYTHON) -c 'import json; print(*json.load(open("$(BENCH_ROOT)/designs/nnp_engine.json"))["files"])')) \
  $(addprefix $(BENCH_ROOT)/,$(addprefix sim/macros/,$(notdir $(MACRO_MODELS))) tb/nnp_engine_tb.sv tb/nnp_engine_budget_tb.sv) $(ICG_MODEL)

.PHONY: bench-budget bench-budget-fault
bench-budget:
	@mkdir -p $(CB)/budget
	@status=0; \
	for run in $(BUDGET_RUNS); do \
	  $(pinned) $(PYTHON) scripts/run_sim.py budget-$$run --pass-line "BENCH PASS" --timeout 900 --logs $(CB)/budget \
	    --simulator "$(call check_sim,nnp_engine_budget_tb,$(call budget_bench_files,$(BENCH_ROOT)) +test=$$run +cases=$(BENCH_ROOT)/tests/cases)" || status=1; \
	  grep -h "budget: \|forward budget" $(CB)/budget/budget-$${run}_seed1.log || status=1; \
	done; \
	exit $$status

bench-budget-fault:
	@rm -rf $(CB)/budget-fault
	@mkdir -p $(CB)/budget-fault
	@cp -r $(BENCH_ROOT)/rtl $(CB)/budget-fault/rtl
	patch -p1 --batch --forward --fuzz=0 --quiet -d $(CB)/budget-fault < $(BENCH_ROOT)/tests/cases/budget_extra_stage.patch
	@if $(pinned) $(PYTHON) scripts/run_sim.py budget-fault-$(BUDGET_FAULT_RUN) --pass-line "BENCH PASS" --timeout 900 --logs $(CB)/budget-fault \
	    --simulator "$(call check_sim,nnp_engine_budget_tb,$(call budget_bench_files,$(CB)/budget-fault) +test=$(BUDGET_FAULT_RUN) +cases=$(BENCH_ROOT)/tests/cases)"; then \
	  echo "bench-budget-fault: FAIL, the monitor passed the RTL with extra ingress stages"; exit 1; \
	fi
	@grep "ERROR.*forward budget:" $(CB)/budget-fault/budget-fault-$(BUDGET_FAULT_RUN)_seed1.log \
	  || { echo "bench-budget-fault: FAIL, the run failed without a budget message"; exit 1; }
	@echo "bench-budget-fault: PASS, the monitor caught the extra stages"

# ENERGY_RUN's wrap at 32 bits, from starts that a wrapper forces into the
# register. The wrapper names the register inside the RTL, so this run stays
# out of the sign-off bench, which also runs on netlists.
wrap_bench_files = $(filter-out %/nnp_engine_bank_tb.sv,$(bank_bench_files)) $(BENCH_ROOT)/tb/nnp_engine_wrap_tb.sv

.PHONY: bench-wrap
bench-wrap:
	@mkdir -p $(CB)/wrap
	$(pinned) $(PYTHON) scripts/run_sim.py energy-wrap --pass-line "BENCH PASS" --timeout 600 --logs $(CB)/wrap \
	  --simulator "$(call check_sim,nnp_engine_wrap_tb,$(wrap_bench_files) +test=energy_wrap +cases=$(BENCH_ROOT)/tests/cases)"

# CTRL writes during a drain, a drain written with the engine disabled while
# an atom is open, and a one-record atom accepted at each edge around the one
# that sets the drain bit. They use only the ports, but the sign-off bench
# takes at most twelve runs, so they run here.
CONTROL_RUNS ?= ctrl_drain drain_open drain_edge
control_bench_files = $(filter-out %/nnp_engine_bank_tb.sv,$(bank_bench_files))

.PHONY: bench-control
bench-control:
	@mkdir -p $(CB)/control
	@status=0; \
	for run in $(CONTROL_RUNS); do \
	  $(pinned) $(PYTHON) scripts/run_sim.py control-$$run --pass-line "BENCH PASS" --timeout 600 --logs $(CB)/control \
	    --simulator "$(call check_sim,nnp_engine_tb,$(control_bench_files) +test=$$run +cases=$(BENCH_ROOT)/tests/cases)" || status=1; \
	done; \
	exit $$status

# Netlists and placement parasitics of the placed levels. They are written
# afresh on each run and never rebuild the layout. The ECO revision has no
# placement of its own, so its checks read the routed layouts
# (NETLIST_STAGE=6_final).
NETLIST_STAGE ?= 2_place
.PHONY: check-netlists check-parasitics
check-netlists:
	@mkdir -p $(CB)/partition $(CB)/engine
	MACRO_LEFS="$(PARTITION_MACRO_LEFS)" NETLIST_DEF=$(PB)/$(NETLIST_STAGE).def NETLIST_VERILOG=$(CB)/partition/2_place.v \
	$(call run_check_openroad,scripts/write_netlist.tcl) > $(CB)/partition/netlist.log 2>&1 || { tail -5 $(CB)/partition/netlist.log; exit 1; }
	MACRO_LEFS="$(ENGINE_MACRO_LEFS)" NETLIST_DEF=$(EB)/$(NETLIST_STAGE).def NETLIST_VERILOG=$(CB)/engine/2_place.v \
	$(call run_check_openroad,scripts/write_netlist.tcl) > $(CB)/engine/netlist.log 2>&1 || { tail -5 $(CB)/engine/netlist.log; exit 1; }

check-parasitics:
	@mkdir -p $(CB)/partition $(CB)/engine
	ESTIMATE_LEFS="$(PARTITION_MACRO_LEFS)" ESTIMATE_LIBS="$(call corner_libs,SS) $(CHECK_MACRO_LIBS)" \
	ESTIMATE_DEF=$(PB)/2_place.def ESTIMATE_SPEF=$(CB)/partition/2_place.spef \
	$(call run_check_openroad,scripts/estimate_parasitics.tcl) > $(CB)/partition/parasitics.log 2>&1 || { tail -5 $(CB)/partition/parasitics.log; exit 1; }
	ESTIMATE_LEFS="$(ENGINE_MACRO_LEFS)" ESTIMATE_LIBS="$(call corner_libs,SS) $(CHECK_MACRO_LIBS) $(PB)/nnp_partition_slow.lib" \
	ESTIMATE_DEF=$(EB)/2_place.def ESTIMATE_SPEF=$(CB)/engine/2_place.spef \
	$(call run_check_openroad,scripts/estimate_parasitics.tcl) > $(CB)/engine/parasitics.log 2>&1 || { tail -5 $(CB)/engine/parasitics.log; exit 1; }

# Scan shift. The kit ships models of its RVT cells only, so copies under the
# LVT and SLVT names serve the netlist, since the flavors share their function.
.PHONY: scan scan-partition scan-engine scan-models
scan: scan-partition scan-engine

scan-models:
	@mkdir -p $(CB)/cells
	@rm -f $(CB)/cells/models.f
	@for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	  name=$$(basename $$model); \
	  for vt in R L SL; do \
	    copy=$(abspath $(CB))/cells/$$(echo $$name | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; echo $$copy >> $(CB)/cells/models.f; \
	  done; \
	done

scan-partition: check-netlists scan-models
	$(PYTHON) scripts/scan_chains.py nnp_partition $(CB)/partition/2_place.v --chains 4 --table $(CB)/partition/chains.txt
	$(pinned) $(PYTHON) scripts/run_sim.py scan-partition --pass-line "scan: PASS" --timeout 1200 --logs $(CB)/scan \
	  --simulator "$(call check_sim,scan_shift_tb,$(call sim_file_list,$(CB)/cells/models.f) $(MACRO_MODELS) \
	    $(CB)/partition/2_place.v tests/scan/scan_shift_tb.sv +chains=$(CB)/partition/chains.txt)"

scan-engine: check-netlists scan-models
	$(PYTHON) scripts/scan_chains.py nnp_engine $(CB)/engine/2_place.v $(CB)/partition/2_place.v --chains 17 \
	  --table $(CB)/engine/chains.txt
	$(pinned) $(PYTHON) scripts/run_sim.py scan-engine --pass-line "scan: PASS" --timeout 1800 --logs $(CB)/scan \
	  --simulator "$(call check_sim,scan_shift_tb,$(call sim_define,ENGINE_LEVEL) $(call sim_file_list,$(CB)/cells/models.f) \
	    $(MACRO_MODELS) $(CB)/partition/2_place.v $(CB)/engine/2_place.v tests/scan/scan_shift_tb.sv +chains=$(CB)/engine/chains.txt)"

# Flat timing. Routed levels come from the sign-off's own outputs; until both
# exist, the placed netlists are timed with placement estimates, and each
# run says so. The ECO revision names its sign-off runs by its own
# configurations.
PARTITION_RUN ?= nnp_partition
ENGINE_RUN ?= nnp_engine
ROUTED_FILES := $(foreach level,$(PARTITION_RUN) $(ENGINE_RUN),$(SIGNOFF_OUT)/$(level)/layout/final.v \
  $(SIGNOFF_OUT)/$(level)/parasitics/SS.spef $(SIGNOFF_OUT)/$(level)/parasitics/FF.spef)
FLAT_SOURCE ?= $(if $(filter-out $(wildcard $(ROUTED_FILES)),$(ROUTED_FILES)),placed,routed)
FLAT_RUNS := func-SS func-FF shift-SS shift-FF

ifeq ($(FLAT_SOURCE),routed)
flat_prepare =
flat_netlists = $(SIGNOFF_OUT)/$(PARTITION_RUN)/layout/final.v $(SIGNOFF_OUT)/$(ENGINE_RUN)/layout/final.v
flat_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
flat_estimated = 0
else
flat_prepare = check-netlists check-parasitics
flat_netlists = $(CB)/partition/2_place.v $(CB)/engine/2_place.v
flat_spef = $(CB)/$(patsubst nnp_%,%,$(1))/2_place.spef
flat_estimated = 1
endif

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(flat_prepare)
	@mkdir -p $(CB)/flat
	FLAT_TOP=nnp_engine FLAT_PARTITIONS="u_part0 u_part1 u_part2 u_part3" \
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_ESTIMATED=$(flat_estimated) \
	FLAT_LIBS="$(call corner_libs,$(word 2,$(subst -, ,$*))) $(CHECK_MACRO_LIBS)" FLAT_NETLISTS="$(flat_netlists)" \
	FLAT_TOP_SPEF=$(call flat_spef,$(ENGINE_RUN),$(word 2,$(subst -, ,$*))) \
	FLAT_PARTITION_SPEF=$(call flat_spef,$(PARTITION_RUN),$(word 2,$(subst -, ,$*))) FLAT_SDC=$(ENGINE_SDC) \
	$(call run_sta,scripts/flat_timing.tcl) > $(CB)/flat/$*.log 2>&1; status=$$?; \
	grep "^flat:" $(CB)/flat/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "^flat: PASS" $(CB)/flat/$*.log; then echo "flat-timing-$*: FAIL, see $(CB)/flat/$*.log"; exit 1; fi

# Static IR drop summed over the levels, from each level's sign-off
.PHONY: ir-total layout-figures
ir-total:
	$(PYTHON) scripts/ir_total.py $(SIGNOFF_OUT)/$(PARTITION_RUN)/report.json $(SIGNOFF_OUT)/$(ENGINE_RUN)/report.json --limit 3.0

# Layout figures
layout-figures:
	$(PYTHON) scripts/layout_figures.py --level nnp_partition $(PB)/$(NETLIST_STAGE).def --level nnp_engine $(EB)/$(NETLIST_STAGE).def --max-slvt 25

# Spare grid with one general cluster taken out of a copy of the placed
# layout. The floorplan check must fail on the register distance, so a crash
# or a missing layout fails this target too.
SPARE_HOLE_LEVEL ?= partition
SPARE_HOLE_CLUSTER ?=
spare_hole_def = $(if $(filter engine,$(SPARE_HOLE_LEVEL)),$(EB),$(PB))/2_place.def
spare_hole_lef = $(if $(filter engine,$(SPARE_HOLE_LEVEL)),--lef $(PB)/nnp_partition.lef)

.PHONY: floorplan-spare-hole
floorplan-spare-hole:
	@rm -rf $(CB)/spare-hole
	@mkdir -p $(CB)/spare-hole
	$(PYTHON) scripts/spare_hole.py $(spare_hole_def) $(CB)/spare-hole/2_place.def $(if $(SPARE_HOLE_CLUSTER),--cluster $(SPARE_HOLE_CLUSTER))
	@if $(PYTHON) flow/check_floorplan.py $(SPARE_HOLE_LEVEL) $(CB)/spare-hole/2_place.def $(spare_hole_lef) > $(CB)/spare-hole/check.log 2>&1; then \
	  echo "floorplan-spare-hole: FAIL, the check passed the layout with a hole"; exit 1; \
	fi
	@grep "^check: [1-9][0-9]* failed" $(CB)/spare-hole/check.log > /dev/null \
	  || { tail -5 $(CB)/spare-hole/check.log; echo "floorplan-spare-hole: FAIL, the check did not finish"; exit 1; }
	@grep "^FAIL: register .* from the nearest spare cluster centre" $(CB)/spare-hole/check.log \
	  || { echo "floorplan-spare-hole: FAIL, the check failed without a distance message"; exit 1; }
	@echo "floorplan-spare-hole: PASS, the check caught the hole"

# Checks on the sources, on the layouts, and on the sign-off's own outputs
.PHONY: own-checks own-checks-rtl own-checks-layout own-checks-signoff
own-checks-rtl: xcheck bench-banks bench-control bench-wrap bench-budget bench-budget-fault
own-checks-layout: scan layout-figures
own-checks-signoff: flat-timing ir-total
own-checks: own-checks-rtl own-checks-layout own-checks-signoff

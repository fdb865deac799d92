# Hand-off views

include tools/views.mk

VIEWS_DIR ?= $(BUILD)/views
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/views/corner.tcl flow/views/mode.tcl flow/views/outline.tcl flow/common/libraries.tcl
VIEW_CHECKS := flow/views/check_liberty.tcl flow/views/check_sdc.tcl flow/views/check_lef.tcl
STA ?= sta

# Routed layouts of each revision. The ECO layouts are written under the
# same file names as the base.
BASE_PARTITION_LAYOUT ?= $(PB)
BASE_ENGINE_LAYOUT ?= $(EB)
ECO_PARTITION_LAYOUT ?= $(BUILD)/eco/partition
ECO_ENGINE_LAYOUT ?= $(BUILD)/eco/engine

view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(2)/$(1),.gds .lef .v \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
view_check_libs = $(CELL_LIBS) $(foreach m,$(1),$(LIB_DIR)/$(m).lib)
run_view_sta = $(STA) -no_init -no_splash -threads $(THREADS) -exit $(1)
run_view_openroad = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1)

# Rules of one level and revision: $(1) level, $(2) revision, $(3) routed
# layout, $(4) macros, $(5) constraints, $(6) views of the blocks it places
define view_rules
# Fail on a missing layout rather than hash nothing
$(VIEWS_DIR)/work/$(1)-$(2)/inputs.stamp: $(6) FORCE
	@for input in $(3)/6_final.odb $(3)/6_final.gds; do \
	  test -s $$$$input || { echo "views: $(1) $(2) needs $$$$input, which the $(2) layout has not written; make views-base builds the base revision alone"; exit 1; }; \
	done
	$$(call stamp,$(3)/6_final.odb $(3)/6_final.gds $(5) $(VIEW_SCRIPTS) $(6) $(foreach m,$(4),$(LIB_DIR)/$(m).lib),$(PNR) $(PNR_VIEW_FLAGS) $(CORNERS) $(VIEW_MODES))

$(VIEWS_DIR)/work/$(1)-$(2)/views.sdc: $(5)
	@mkdir -p $$(@D)
	grep -v "set_driving_cell" $$< > $$@

# Write each corner's Liberty and SPEF in a session with that corner alone,
# since a session with several gives every view the slow clock-to-output.
# The slow session also writes the abstract and the netlist.
$(VIEWS_DIR)/$(1)/$(2)/$(1)_%.lib: $(VIEWS_DIR)/work/$(1)-$(2)/inputs.stamp \
  | $(VIEWS_DIR)/work/$(1)-$(2)/views.sdc $(foreach corner,$(CORNERS),$(foreach m,$(4),$(MB)/$(m)_$(corner).lib))
	@echo "views: $(1) $(2), $$* corner"
	@mkdir -p $$(@D)
	VIEW_LEVEL=$(1) VIEW_ODB=$(abspath $(3))/6_final.odb VIEW_OUT=$$(abspath $$(@D)) CORNERS=$$* \
	VIEW_SDC=$(abspath $(VIEWS_DIR))/work/$(1)-$(2)/views.sdc \
	MACRO_LEFS="$(foreach m,$(4),$(PLATFORM_DIR)/lef/$(m).lef) $(abspath $(filter %.lef,$(6)))" \
	MACRO_LIBS="$(foreach m,$(4),$(abspath $(MB))/$(m)_CORNER.lib) $(patsubst %_slow.lib,%_CORNER.lib,$(abspath $(filter %_slow.lib,$(6))))" \
	$$(call run_pnr_views,flow/views/corner.tcl) > $(VIEWS_DIR)/work/$(1)-$(2)/corner_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/work/$(1)-$(2)/corner_$$*.log; exit 1; }
	@grep -h "^views:" $(VIEWS_DIR)/work/$(1)-$(2)/corner_$$*.log

$(VIEWS_DIR)/$(1)/$(2)/$(1)_%.spef: $(VIEWS_DIR)/$(1)/$(2)/$(1)_%.lib
	@test -f $$@
$(VIEWS_DIR)/$(1)/$(2)/$(1).lef $(VIEWS_DIR)/$(1)/$(2)/$(1).v: $(VIEWS_DIR)/$(1)/$(2)/$(1)_slow.lib
	@test -f $$@

# Constraints of each mode, written at the slow corner with the kit's own
# macro libraries, whose names they carry
$(VIEWS_DIR)/$(1)/$(2)/$(1)_%.sdc: $(VIEWS_DIR)/work/$(1)-$(2)/inputs.stamp
	@echo "views: $(1) $(2), $$* constraints"
	@mkdir -p $$(@D)
	VIEW_LEVEL=$(1) VIEW_ODB=$(abspath $(3))/6_final.odb VIEW_OUT=$$(abspath $$(@D)) CORNERS=slow \
	SIGNOFF_MODE=$$* SDC=$(abspath $(5)) \
	MACRO_LEFS="$(foreach m,$(4),$(PLATFORM_DIR)/lef/$(m).lef) $(abspath $(filter %.lef,$(6)))" \
	MACRO_LIBS="$(foreach m,$(4),$(LIB_DIR)/$(m).lib) $(abspath $(filter %_slow.lib,$(6)))" \
	$$(call run_pnr_views,flow/views/mode.tcl) > $(VIEWS_DIR)/work/$(1)-$(2)/mode_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/work/$(1)-$(2)/mode_$$*.log; exit 1; }
	@grep -h "^views:" $(VIEWS_DIR)/work/$(1)-$(2)/mode_$$*.log

$(VIEWS_DIR)/$(1)/$(2)/$(1).gds: $(VIEWS_DIR)/work/$(1)-$(2)/inputs.stamp
	@mkdir -p $$(@D)
	cp $(3)/6_final.gds $$@

# Check that every view is there, that the Liberty, the constraints and the
# abstract read back, and that the constraints match the netlist
$(VIEWS_DIR)/work/$(1)-$(2)/checked: $(call view_files,$(1),$(2)) $(VIEW_CHECKS)
	@for view in $(call view_files,$(1),$(2)); do \
	  test -s $$$$view || { echo "views: $$$$view is missing or empty"; exit 1; }; \
	done
	@echo "views: $(1) $(2), $(words $(call view_files,$(1),$(2))) files"
	VIEW_LEVEL=$(1) VIEW_DIR=$(VIEWS_DIR)/$(1)/$(2) VIEW_CORNERS="$(CORNERS)" \
	CHECK_LIBS="$(call view_check_libs,$(4)) $(filter %_slow.lib,$(6))" \
	$$(call run_view_sta,flow/views/check_liberty.tcl) > $(VIEWS_DIR)/work/$(1)-$(2)/check_liberty.log 2>&1; \
	  status=$$$$?; grep -h "^check:" $(VIEWS_DIR)/work/$(1)-$(2)/check_liberty.log; \
	  if [ $$$$status -ne 0 ]; then tail -3 $(VIEWS_DIR)/work/$(1)-$(2)/check_liberty.log; exit 1; fi
	$(foreach mode,$(VIEW_MODES),VIEW_LEVEL=$(1) VIEW_DIR=$(VIEWS_DIR)/$(1)/$(2) VIEW_MODE=$(mode) \
	CHECK_LIBS="$(call view_check_libs,$(4)) $(filter %_slow.lib,$(6))" \
	$$(call run_view_sta,flow/views/check_sdc.tcl) > $(VIEWS_DIR)/work/$(1)-$(2)/check_$(mode).log 2>&1; \
	  status=$$$$?; grep -h "^check:" $(VIEWS_DIR)/work/$(1)-$(2)/check_$(mode).log; \
	  if [ $$$$status -ne 0 ]; then tail -3 $(VIEWS_DIR)/work/$(1)-$(2)/check_$(mode).log; exit 1; fi;)
	VIEW_LEVEL=$(1) VIEW_DIR=$(VIEWS_DIR)/$(1)/$(2) \
	MACRO_LEFS="$(foreach m,$(4),$(PLATFORM_DIR)/lef/$(m).lef) $(filter %.lef,$(6))" \
	$$(call run_view_openroad,flow/views/check_lef.tcl) > $(VIEWS_DIR)/work/$(1)-$(2)/check_lef.log 2>&1; \
	  status=$$$$?; grep -h "^check:" $(VIEWS_DIR)/work/$(1)-$(2)/check_lef.log; \
	  if [ $$$$status -ne 0 ]; then tail -3 $(VIEWS_DIR)/work/$(1)-$(2)/check_lef.log; exit 1; fi
	@touch $$@

views-$(2): $(VIEWS_DIR)/work/$(1)-$(2)/checked
endef

partition_views = $(VIEWS_DIR)/nnp_partition/$(1)/nnp_partition.lef \
  $(foreach corner,$(CORNERS),$(VIEWS_DIR)/nnp_partition/$(1)/nnp_partition_$(corner).lib)

$(eval $(call view_rules,nnp_partition,base,$(BASE_PARTITION_LAYOUT),$(PARTITION_MACROS),$(PARTITION_SDC),))
$(eval $(call view_rules,nnp_engine,base,$(BASE_ENGINE_LAYOUT),$(ENGINE_MACROS),$(ENGINE_SDC),$(call partition_views,base)))
$(eval $(call view_rules,nnp_partition,eco,$(ECO_PARTITION_LAYOUT),$(PARTITION_MACROS),$(PARTITION_SDC),))
$(eval $(call view_rules,nnp_engine,eco,$(ECO_ENGINE_LAYOUT),$(ENGINE_MACROS),$(ENGINE_SDC),$(call partition_views,eco)))

.PHONY: views views-base views-eco
views: views-base views-eco

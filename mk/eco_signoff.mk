# ECO revision: partition views, sign-off and own checks

# Write the patched partition's LEF and timing views, one corner a session,
# as for the base revision
ECO_PARTITION_VIEWS_OUT := $(foreach corner,$(CORNERS),$(ECO_PB)/nnp_partition_$(corner).lib)

$(ECO_PB)/abstract.stamp: $(ECO_PB)/eco.stamp FORCE
	$(call stamp,$(ECO_PB)/eco.stamp flow/partition/abstract.tcl $(PARTITION_SDC),)

$(ECO_PB)/nnp_partition_%.lib: $(ECO_PB)/abstract.stamp $(ECO_PB)/6_final.odb $(PB)/nnp_partition.views.sdc $(PARTITION_CORNER_LIBS)
	@echo "eco-partition: $* view"
	$(partition_env) RESULTS=$(abspath $(ECO_PB)) CORNERS=$* VIEW_SDC=$(abspath $(PB))/nnp_partition.views.sdc ABSTRACT_SOURCE=6_final \
	MACRO_LIBS="$(foreach m,$(PARTITION_MACROS),$(abspath $(MB))/$(m)_CORNER.lib)" \
	$(call run_pnr,flow/partition/abstract.tcl) > $(ECO_PB)/logs/abstract_$*.log 2>&1 || { tail -20 $(ECO_PB)/logs/abstract_$*.log; exit 1; }
	@grep -h "^abstract:" $(ECO_PB)/logs/abstract_$*.log
$(ECO_PB)/nnp_partition.lef: $(ECO_PB)/nnp_partition_slow.lib
	@test -f $@

.PHONY: eco-partition-views
eco-partition-views: $(ECO_PARTITION_VIEWS_OUT) $(ECO_PB)/nnp_partition.lef

# Sign-off of the ECO revision, and the project's own checks on its
# sources, layouts and sign-off runs
.PHONY: signoff-partition-eco signoff-engine-eco own-checks-eco
signoff-partition-eco: eco1-partition eco-partition-views
	$(SIGNOFF) run signoff/nnp_partition_eco.toml $(SIGNOFF_FLAGS)

signoff-engine-eco: eco2-engine
	$(SIGNOFF) run signoff/nnp_engine_eco.toml $(SIGNOFF_FLAGS)

own-checks-eco: eco-tree
	$(MAKE) -k own-checks $(ECO_OWN_VARS)

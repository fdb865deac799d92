# ECO source tree

# The ECO revisions are the committed sources with the patches in eco/
# applied, the RTL first and then the benches. Edits that are not committed
# stay out of the tree. The tree is rebuilt only when the committed content
# of a source folder or the content of a patch changes.
ECO_BUILD := $(BUILD)/eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_SOURCE_DIRS := rtl sim tb designs model tests
ECO_SOURCE_HASHES = $(shell git rev-parse $(addprefix HEAD:,$(ECO_SOURCE_DIRS)))
ECO_RTL_PATCHES := eco/eco1-rtl.patch eco/eco2-rtl.patch
ECO_BENCH_PATCHES = $(sort $(wildcard eco/*-bench.patch))
ECO_PATCHES = $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES)

$(ECO_BUILD)/tree.stamp: FORCE
	$(call stamp,$(ECO_PATCHES),$(ECO_SOURCE_HASHES) $(ECO_PATCHES))

# Build the tree beside the old one and swap it in only when every patch
# applied whole, so that a failed patch never leaves a half-patched tree.
$(ECO_BUILD)/applied.txt: $(ECO_BUILD)/tree.stamp
	@rm -rf $(ECO_TREE).new
	@mkdir -p $(ECO_TREE).new
	@git archive -o $(ECO_BUILD)/sources.tar HEAD $(ECO_SOURCE_DIRS)
	@tar -xf $(ECO_BUILD)/sources.tar -C $(ECO_TREE).new
	@rm -f $@.new
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --quiet --no-backup-if-mismatch -d $(ECO_TREE).new < $$patch \
	    || { echo "eco-tree: $$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.new; \
	  echo "eco-tree: applied $$patch"; \
	done
	@if [ -n "$$(find $(ECO_TREE).new -name '*.rej' -o -name '*.orig')" ]; then echo "eco-tree: rejected hunks left in $(ECO_TREE).new"; exit 1; fi
	@rm -rf $(ECO_TREE)
	@mv $(ECO_TREE).new $(ECO_TREE)
	@mv $@.new $@

.PHONY: eco-tree
eco-tree: $(ECO_BUILD)/applied.txt
	@echo "eco-tree: $(ECO_TREE) holds $$(tr '\n' ' ' < $<)"

# The crossbar's fault runs take ECO 1's RTL, so only the ECO revision's
# own checks run them
own-checks-rtl: $(if $(filter $(ECO_TREE),$(BENCH_ROOT)),bench-xbar-fault)

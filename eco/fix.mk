# Release 1.3 fix (read-back lost flag), built from patched copies of the frozen sources

FIX = readback_lost
FIX_DIR = build/fix/$(FIX)
FIX_CONFIG = signoff/aucuba_fix.toml
FIX_PATCHES = eco/$(FIX)/rtl.patch eco/$(FIX)/model.patch $(wildcard eco/$(FIX)/tb.patch)
FIX_FROZEN = $(sort $(shell find rtl tb model -type f ! -name '*.pyc'))

.PHONY: fix-sources fix-bench fix-mutants fix-bench-4state

# Patched copies, and the cases written again from the patched model. The
# frozen sources are only read, so release 1.2 still builds from them.
$(FIX_DIR)/sources.inputs: FORCE
	$(call write_stamp,$(FIX_PATCHES) $(FIX_FROZEN))

$(FIX_DIR)/sources: $(FIX_DIR)/sources.inputs
	rm -rf $(FIX_DIR)/rtl $(FIX_DIR)/tb $(FIX_DIR)/model $(FIX_DIR)/tests
	cp --parents $(FIX_FROZEN) $(FIX_DIR)/
	for patch in $(FIX_PATCHES); do \
	  patch -d $(FIX_DIR) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	python3 -B $(FIX_DIR)/model/make_cases.py --out $(FIX_DIR)/tests/cases
	touch $@

fix-sources: $(FIX_DIR)/sources

# Testbench runs on the patched RTL, and with coverage and mutants
fix-bench: fix-sources
	signoff run $(FIX_CONFIG) --only lock,design,bench --out build/signoff_fix_bench

fix-mutants: fix-sources
	signoff run $(FIX_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_fix_mutants

# Every run of the fix's testbench in the four-state simulator
fix-bench-4state: fix-sources
	tools/bench_4state.sh eco/$(FIX)/design.json $(FIX_DIR)/bench_4state

# The fix's layout: the netlist patch on release 1.2's routed DEF, whose
# component hash the ECO stage checks first
FIX_PATCH = eco/$(FIX)/netlist.eco
FIX_LAYOUT = build/eco/$(FIX).done
FIX_SIGNOFF = build/signoff/aucuba_fix

$(FIX_LAYOUT).inputs: finish FORCE
	$(call write_stamp,$(FIX_PATCH) $(FINAL).def flow/eco.py flow/eco_route.tcl flow/eco_netlist.tcl \
	  flow/fastroute.tcl flow/fill.py)

$(FIX_LAYOUT): $(FIX_LAYOUT).inputs
	$(MAKE) --no-print-directory eco FLOW_VARIANT=$(FIX) ECO_PATCH=$(FIX_PATCH)
	touch $@

.PHONY: fix fix-signoff fix-checks
fix: $(FIX_LAYOUT) fix-synth

# The fix's whole sign-off, and the project's own checks on its layout
fix-signoff: fix
	signoff run $(FIX_CONFIG) -j $(THREADS) --out $(FIX_SIGNOFF)

# The tie rule's refusal case needs the routed base DEF, so it runs here
# rather than with the refusal checks of CI.
fix-checks: fix
	$(MAKE) --no-print-directory variant-checks FLOW_VARIANT=$(FIX) ECO_PATCH=$(FIX_PATCH) ECO_SIGNOFF=$(FIX_SIGNOFF)
	$(MAKE) --no-print-directory fix-bench-4state
	$(MAKE) --no-print-directory eco-refuse-tie

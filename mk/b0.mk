# ============================================================================
# b0.mk  Patched sources, model check and vectors of stepping B0
# ============================================================================

B0_BUILD    ?= build/fmc_enc_b0
B0_SRC       = $(B0_BUILD)/src
B0_VECTORS   = $(B0_BUILD)/vectors
B0_CONFIG   ?= signoff/fmc_enc_b0.toml
B0_PATCHES   = $(sort $(wildcard eco/*.patch))
B0_ORIGINALS = $(wildcard rtl/* tb/* model/*.py)
B0_SELECTION = tests/cases/b0/selection_examples

.PHONY: b0-src b0-src-selftest b0-model b0-vectors b0-function

# ---- Patched copy -------------------------------------------------------------
# A0's rtl/, tb/ and model/ are copied and every patch in eco/ is applied in
# name order by scripts/eco/apply_patches.sh with no fuzz, so that a patch that
# no longer matches A0 fails instead of landing in a guessed place.
B0_APPLY     = scripts/eco/apply_patches.sh

b0-src: $(B0_SRC)/patched

$(B0_SRC)/patched: $(B0_ORIGINALS) $(B0_PATCHES) $(B0_APPLY)
	@test -n "$(B0_PATCHES)" || { echo "no patches in eco/"; exit 1; }
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -R rtl tb model $(B0_SRC)/
	rm -rf $(B0_SRC)/model/__pycache__
	@$(B0_APPLY) $(B0_SRC) $(B0_PATCHES)
	touch $@

# Each case in tests/cases/b0_patch changes a copy of A0's sources before the
# patches; its "# expect:" line gives the failure that must be reported.
B0_PATCH_CASES = $(sort $(wildcard tests/cases/b0_patch/*.patch))

b0-src-selftest: $(B0_ORIGINALS) $(B0_PATCHES) $(B0_APPLY) $(B0_PATCH_CASES)
	@test -n "$(B0_PATCH_CASES)" || { echo "no cases in tests/cases/b0_patch"; exit 1; }
	@failed=0; \
	for case in $(B0_PATCH_CASES); do \
	    name=$$(basename $$case .patch); \
	    dir=$(B0_BUILD)/patch_cases/$$name; \
	    expect=$$(sed -n 's/^# expect: *//p' $$case); \
	    rm -rf $$dir && mkdir -p $$dir/src && cp -R rtl tb model $$dir/src/ && rm -rf $$dir/src/model/__pycache__; \
	    if ! patch -s -p1 -d $$dir/src < $$case; then echo "case $$name: the case does not apply"; failed=1; continue; fi; \
	    $(B0_APPLY) $$dir/src $(B0_PATCHES) > $$dir/apply.log 2>&1; \
	    status=$$?; \
	    if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -qF "FAIL patches: $$expect" $$dir/apply.log; then \
	        echo "case $$name: fails as expected"; grep '^FAIL' $$dir/apply.log | sed 's/^/    /'; \
	    else \
	        echo "case $$name: '$$expect' not reported (exit $$status)"; sed 's/^/    /' $$dir/apply.log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ---- Model ----------------------------------------------------------------------
# The selection rule on hand-worked error figures, and once on a copy with one
# wrong winner, where it must fail.
b0-model: $(B0_SRC)/patched
	python3 $(B0_SRC)/model/fmc_model.py tests/cases/model_examples.txt
	python3 $(B0_SRC)/model/fmc_model.py --selection $(B0_SELECTION).txt
	@if python3 $(B0_SRC)/model/fmc_model.py --selection $(B0_SELECTION)_bad.txt > $(B0_BUILD)/selection_bad.log 2>&1; then \
	    echo "selection self-test passed on a wrong example"; exit 1; fi
	@grep -q '^FAIL equal: winner 0, expected 1' $(B0_BUILD)/selection_bad.log || \
	    { echo "selection self-test failed for another reason:"; cat $(B0_BUILD)/selection_bad.log; exit 1; }
	@echo "selection self-test fails on $(B0_SELECTION)_bad.txt as expected"

# ---- Vectors --------------------------------------------------------------------
# The patched generator writes A0's cases, which must not change, and B0's own
# cases in b0/, which must equal the committed ones.
b0-vectors: $(B0_SRC)/patched
	@rm -rf $(B0_VECTORS) && mkdir -p $(B0_VECTORS)
	python3 $(B0_SRC)/model/gen_cases.py $(B0_VECTORS) > $(B0_BUILD)/vectors.log
	diff -r -q tests/cases/b0 $(B0_VECTORS)/b0 -x 'selection_examples*'
	@for file in $(B0_VECTORS)/*.hex; do \
	    cmp -s $$file tests/cases/$$(basename $$file) || { echo "the patched generator changes $$(basename $$file)"; exit 1; }; \
	done

# ---- Function sign-off ------------------------------------------------------------
b0-function: $(B0_SRC)/patched
	$(SIGNOFF) run $(B0_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/b0-function

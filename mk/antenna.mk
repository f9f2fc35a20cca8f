# ============================================================================
# antenna.mk  The strict antenna deck on the final GDS, and its self-test
# ============================================================================

# ---- On the layout ------------------------------------------------------------
# check_antennas sees an SRAM pin only as its LEF states it. This check runs
# scripts/antenna/antenna_strict.drc, the kit's antenna deck made strict at
# run time, on the streamed GDS, SRAMs included, and gives each gate's ratio;
# any item fails. The sign-off's drc check runs the same deck as an own deck
# (decks.own in signoff/*.toml).
ANTENNA_GDS     ?= $(BUILD)/6_final.gds
ANTENNA_TOP     ?= fmc_enc
ANTENNA_WORK     = $(BUILD)/antenna_gds
ANTENNA_RUN      = scripts/antenna/run_antenna_gds.sh
ANTENNA_FILES    = $(ANTENNA_RUN) scripts/antenna/check_antenna_gds.py
export ANTENNA_THREADS ?= 4
export ANTENNA_TIMEOUT ?= 7200

.PHONY: check-antenna-gds check-antenna-gds-selftest

check-antenna-gds: $(ANTENNA_GDS) $(ANTENNA_FILES)
	@$(ANTENNA_RUN) $(ANTENNA_GDS) $(ANTENNA_TOP) $(ANTENNA_WORK) antenna_gds

# ---- Self-test ----------------------------------------------------------------
# tests/cases/antenna/make_case.py writes one inverter of the kit with a
# 400 um Metal2 wire on its input (ratio about 330). Without a diode the check
# must fail on Ant.b_Metal2; with a diode joined on Metal1 at the wire's end
# it must pass.
ANTENNA_CASES    = $(BUILD)/antenna_cases

check-antenna-gds-selftest: $(ANTENNA_FILES) tests/cases/antenna/make_case.py
	@rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	@$(PYTHON) tests/cases/antenna/make_case.py $(ANTENNA_CASES)/bare.gds 400
	@$(PYTHON) tests/cases/antenna/make_case.py $(ANTENNA_CASES)/diode.gds 400 --diode
	@failed=0; \
	if $(ANTENNA_RUN) $(ANTENNA_CASES)/bare.gds antenna_case $(ANTENNA_CASES)/bare antenna_gds > $(ANTENNA_CASES)/bare.log 2>&1; then \
	    echo "case bare: the check passed a 330 ratio"; failed=1; \
	elif grep -q '^FAIL antenna_gds: gate at .*: Ant.b_Metal2, ratio 3[0-9][0-9]\.' $(ANTENNA_CASES)/bare.log; then \
	    echo "case bare: fails as expected"; grep '^FAIL' $(ANTENNA_CASES)/bare.log | sed 's/^/    /'; \
	else \
	    echo "case bare: failed for another reason"; sed 's/^/    /' $(ANTENNA_CASES)/bare.log; failed=1; \
	fi; \
	if $(ANTENNA_RUN) $(ANTENNA_CASES)/diode.gds antenna_case $(ANTENNA_CASES)/diode antenna_gds > $(ANTENNA_CASES)/diode.log 2>&1; then \
	    echo "case diode: passes as expected"; \
	else \
	    echo "case diode: failed"; sed 's/^/    /' $(ANTENNA_CASES)/diode.log; failed=1; \
	fi; \
	exit $$failed

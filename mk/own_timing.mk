# ============================================================================
# own_timing.mk  The project's own timing checks on the routed block
# ============================================================================

# ---- Own timing checks ------------------------------------------------------
# PARASITICS is extract (from the routed database), placement (estimated,
# for an unrouted database) or the path of a SPEF file.
TIMING_DIR      = scripts/own_timing
TIMING_CASES    = tests/cases/own_timing
ODB            ?= $(BUILD)/6_final.odb
LEAVES_ODB     ?= $(ODB)
PARASITICS     ?= extract
TIMING_LIMITS  ?= $(TIMING_DIR)/limits.tcl
FUNC_SDC       ?= constraints/fmc_enc_func.sdc
SHIFT_SDC      ?= constraints/fmc_enc_shift.sdc
HOLD_SESSIONS  ?= func:slow func:fast shift:slow shift:fast
TIMING_THREADS ?= 4
# Self-test cases of the configuration leaves: A0's, or B0's (mk/eco.mk)
LEAVES_CASES   ?= config_leaves

TIMING_FILES = $(wildcard $(TIMING_DIR)/*) flow/kit.tcl $(SETTINGS) $(wildcard constraints/*.sdc)
TIMING_ENV   = env THREADS=$(TIMING_THREADS) OPENROAD="$(OPENROAD)"
RUN_CHECK    = $(TIMING_DIR)/run_check.sh

.PHONY: own-timing check-clock check-sram-hold check-config-leaves check-reset-reach \
        own-timing-selftest check-clock-selftest check-sram-hold-selftest check-config-leaves-selftest \
        check-reset-reach-selftest

own-timing: check-clock check-sram-hold check-config-leaves check-reset-reach

check-clock: $(ODB) $(TIMING_FILES)
	@$(TIMING_ENV) LIMITS=$(TIMING_LIMITS) DAMAGE= TIMING_DB=$(ODB) TIMING_SDC=$(FUNC_SDC) \
	    TIMING_CORNER=slow TIMING_MODE=func PARASITICS=$(PARASITICS) REPORT=$(BUILD)/reports/check_clock.rpt \
	    $(RUN_CHECK) $(TIMING_DIR)/check_clock.tcl $(BUILD)/logs/check_clock.log

# One OpenROAD session for each mode and corner. The report joins theirs.
check-sram-hold: $(ODB) $(TIMING_FILES)
	@report=$(BUILD)/reports/check_sram_hold.rpt; \
	mkdir -p $(BUILD)/reports; rm -f $$report; \
	failed=0; count=0; \
	for session in $(HOLD_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session##*:}; \
	    case $$mode in \
	        func)  sdc=$(FUNC_SDC) ;; \
	        shift) sdc=$(SHIFT_SDC) ;; \
	        *)     echo "ERROR check_sram_hold: unknown mode $$mode"; exit 1 ;; \
	    esac; \
	    part=$(BUILD)/reports/check_sram_hold_$${mode}_$$corner.rpt; \
	    $(TIMING_ENV) LIMITS=$(TIMING_LIMITS) DAMAGE= TIMING_DB=$(ODB) TIMING_SDC=$$sdc \
	        TIMING_CORNER=$$corner TIMING_MODE=$$mode PARASITICS=$(PARASITICS) REPORT=$$part \
	        $(RUN_CHECK) $(TIMING_DIR)/check_sram_hold.tcl $(BUILD)/logs/check_sram_hold_$${mode}_$$corner.log || failed=$$((failed + 1)); \
	    count=$$((count + 1)); \
	    if [ -s $$part ]; then cat $$part >> $$report; else echo "$$mode $$corner: no report" >> $$report; fi; \
	    echo >> $$report; \
	done; \
	[ $$count -gt 0 ] || { echo "ERROR check_sram_hold: no sessions"; exit 1; }; \
	echo "check_sram_hold: $$count sessions, $$failed failed" | tee -a $$report; \
	exit $$((failed > 0))

check-config-leaves: $(LEAVES_ODB) $(TIMING_FILES)
	@$(TIMING_ENV) LIMITS=$(TIMING_LIMITS) DAMAGE= TIMING_DB=$(LEAVES_ODB) TIMING_SDC=$(FUNC_SDC) \
	    TIMING_CORNER=slow TIMING_MODE=func PARASITICS=none REPORT=$(BUILD)/reports/check_config_leaves.rpt \
	    $(RUN_CHECK) $(TIMING_DIR)/check_config_leaves.tcl $(BUILD)/logs/check_config_leaves.log

check-reset-reach: $(ODB) $(TIMING_FILES)
	@$(TIMING_ENV) LIMITS=$(TIMING_LIMITS) DAMAGE= TIMING_DB=$(ODB) TIMING_SDC=$(FUNC_SDC) \
	    TIMING_CORNER=slow TIMING_MODE=func PARASITICS=none REPORT=$(BUILD)/reports/check_reset_reach.rpt \
	    $(RUN_CHECK) $(TIMING_DIR)/check_reset_reach.tcl $(BUILD)/logs/check_reset_reach.log

# ---- Self-tests -------------------------------------------------------------
# Each bad input must make its rule fail. A case file names that rule in a
# "# rule:" line. A *_limits.tcl file replaces the limits, an SDC the
# functional constraints, and any other Tcl file damages the design once the
# constraints are read. The SRAM hold cases run at the slow corner in
# functional mode only.
# $(1) case folder, $(2) check script, $(3) database, $(4) parasitics
define timing_selftest
	@cases="$(sort $(wildcard $(TIMING_CASES)/$(1)/*.tcl $(TIMING_CASES)/$(1)/*.sdc))"; \
	[ -n "$$cases" ] || { echo "ERROR no cases in $(TIMING_CASES)/$(1)"; exit 1; }; \
	folder=$(BUILD)/logs/own_timing_cases/$(1); \
	mkdir -p $$folder; \
	failed=0; \
	for case in $$cases; do \
	    name=$$(basename $$case); \
	    rule=$$(sed -n 's/^# rule: *//p' $$case); \
	    limits=$(TIMING_LIMITS); sdc=$(FUNC_SDC); damage=; \
	    case $$name in \
	        *_limits.tcl) limits=$$case ;; \
	        *.sdc)        sdc=$$case ;; \
	        *)            damage=$$case ;; \
	    esac; \
	    log=$$folder/$$name.log; \
	    $(TIMING_ENV) LIMITS=$$limits DAMAGE=$$damage TIMING_DB=$(3) TIMING_SDC=$$sdc \
	        TIMING_CORNER=slow TIMING_MODE=func PARASITICS=$(4) REPORT=$$folder/$$name.rpt \
	        $(RUN_CHECK) $(TIMING_DIR)/$(2).tcl $$log > $$folder/$$name.out 2>&1; \
	    status=$$?; \
	    if [ -n "$$rule" ] && [ $$status -ne 0 ] && grep -q "^FAIL $$rule:" $$log; then \
	        echo "case $$name: $$(grep -m 1 "^FAIL $$rule:" $$log)"; \
	    else \
	        echo "case $$name: rule '$$rule' did not fail (exit $$status), see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

check-clock-selftest: $(ODB) $(TIMING_FILES)
	$(call timing_selftest,clock,check_clock,$(ODB),$(PARASITICS))

check-sram-hold-selftest: $(ODB) $(TIMING_FILES)
	$(call timing_selftest,sram_hold,check_sram_hold,$(ODB),$(PARASITICS))

check-config-leaves-selftest: $(LEAVES_ODB) $(TIMING_FILES)
	$(call timing_selftest,$(LEAVES_CASES),check_config_leaves,$(LEAVES_ODB),none)

check-reset-reach-selftest: $(ODB) $(TIMING_FILES)
	$(call timing_selftest,reset_reach,check_reset_reach,$(ODB),none)

own-timing-selftest: check-clock-selftest check-sram-hold-selftest check-config-leaves-selftest check-reset-reach-selftest

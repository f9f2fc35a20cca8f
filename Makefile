# ============================================================================
# Makefile  Build, flow and checks of fmc_enc
# ============================================================================

BUILD      ?= build/fmc_enc
DPCM_STEPS ?= 2
THREADS    ?= 8
RTL        ?= $(sort $(wildcard rtl/*.sv))
SDC        ?= constraints/fmc_enc_func.sdc
SETTINGS   ?= flow/settings.tcl

YOSYS    ?= yosys
PYTHON   ?= $(PYTHON_EXE)
OPENROAD ?= openroad -no_init -no_splash -exit

export FLOW_DIR  := $(CURDIR)/flow
export BUILD THREADS DPCM_STEPS SETTINGS
export SDC_FILE  := $(SDC)
export RTL_FILES := $(RTL)

KEYS          = $(BUILD)/keys
STAGE_FILES   = flow/kit.tcl flow/common.tcl $(SETTINGS) $(wildcard constraints/*.sdc)
CHECK_FILES   = scripts/check_floorplan.tcl flow/kit.tcl $(SETTINGS) $(wildcard constraints/*.sdc)

.DELETE_ON_ERROR:
.PHONY: flow synth floorplan pdn global-place place image ci-flow check-floorplan \
        check-floorplan-selftest clean-flow FORCE

flow: $(BUILD)/4_place.odb $(BUILD)/4_place.png

# ---- Content keys -----------------------------------------------------------
# Each stage has a key file holding the hashes of its inputs and parameters.
# The key is rewritten only when that content changes, so a stage reruns on
# a changed input and never on a touched one.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# STA prints a constraint that matches nothing as a warning. The flow takes
# it for an error.
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	if ! $(1) > $(BUILD)/logs/$(2).log 2>&1; then tail -20 $(BUILD)/logs/$(2).log; exit 1; fi; \
	if grep -E '\[WARNING STA-[0-9]+\] .*not found' $(BUILD)/logs/$(2).log; then exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/runtime.log
endef

$(KEYS)/1_synth: $(RTL) flow/synth.tcl flow/abc_delay.script flow/kit.tcl $(SETTINGS) FORCE
	$(call content_key,DPCM_STEPS=$(DPCM_STEPS))
$(KEYS)/2_floorplan: $(BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_FILES) FORCE
	$(call content_key,)
$(KEYS)/3_pdn: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(STAGE_FILES) FORCE
	$(call content_key,)
$(KEYS)/4_1_gpl: $(BUILD)/3_pdn.odb flow/global_place.tcl $(STAGE_FILES) FORCE
	$(call content_key,)
$(KEYS)/4_place: $(BUILD)/4_1_gpl.odb flow/place.tcl flow/scan_chains.tcl $(STAGE_FILES) FORCE
	$(call content_key,)
$(KEYS)/4_place_png: $(BUILD)/4_place.odb flow/image.py FORCE
	$(call content_key,)

# ---- Stages -----------------------------------------------------------------
synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
pdn:          $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_1_gpl.odb
place:        $(BUILD)/4_place.odb
image:        $(BUILD)/4_place.png

$(BUILD)/1_synth.v: $(KEYS)/1_synth
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,1_synth)

$(BUILD)/2_floorplan.odb: $(KEYS)/2_floorplan
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.odb: $(KEYS)/3_pdn
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(BUILD)/4_1_gpl.odb: $(KEYS)/4_1_gpl
	$(call run_stage,$(OPENROAD) flow/global_place.tcl,4_1_gpl)

$(BUILD)/4_place.odb: $(KEYS)/4_place
	$(call run_stage,$(OPENROAD) flow/place.tcl,4_place)

$(BUILD)/4_place.png: $(KEYS)/4_place_png
	$(call run_stage,$(PYTHON) flow/image.py $(BUILD)/4_place.def $@,4_place_png)

# ---- Clock tree to GDS ------------------------------------------------------
OWN_CHECKS ?= check-four-state check-four-state-selftest own-timing own-timing-selftest \
              check-scan-shift check-scan-shift-selftest check-idle-power check-idle-power-selftest \
              check-antenna-gds check-antenna-gds-selftest

.PHONY: cts global-route route close final gds signoff

$(KEYS)/5_cts: $(BUILD)/4_place.odb flow/cts.tcl $(STAGE_FILES) FORCE
	$(call content_key,)
$(KEYS)/5_1_grt: $(BUILD)/5_cts.odb flow/route_global.tcl $(STAGE_FILES) FORCE
	$(call content_key,)
# An ECO build (ECO_START set, mk/eco.mk) makes its routed database from the
# start database instead. Both get a closing ECO on the routed database
# (5_3_close); in an ECO build it keeps to the ECO's allowance, counted
# against the start database.
ifndef ECO_START
$(KEYS)/5_2_route: $(BUILD)/5_1_grt.odb flow/route_detail.tcl $(STAGE_FILES) FORCE
	$(call content_key,)
endif
$(KEYS)/5_3_close: $(BUILD)/5_2_route.odb flow/route_close.tcl flow/extract.tcl $(STAGE_FILES) FORCE
	$(call content_key,$(ECO_START))
ROUTED_STAGE = 5_3_close
$(KEYS)/6_final: $(BUILD)/$(ROUTED_STAGE).odb flow/finish.tcl $(STAGE_FILES) FORCE
	$(call content_key,$(ROUTED_STAGE))
$(KEYS)/6_final_gds: $(BUILD)/6_final.def flow/gds.py FORCE
	$(call content_key,)
$(KEYS)/6_final_png: $(BUILD)/6_final.gds flow/image.py FORCE
	$(call content_key,)

cts:          $(BUILD)/5_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route:        $(BUILD)/5_2_route.odb
close:        $(BUILD)/$(ROUTED_STAGE).odb
final:        $(BUILD)/6_final.odb
gds:          $(BUILD)/6_final.gds $(BUILD)/6_final.png

$(BUILD)/5_cts.odb: $(KEYS)/5_cts
	$(call run_stage,$(OPENROAD) flow/cts.tcl,5_cts)

$(BUILD)/5_1_grt.odb: $(KEYS)/5_1_grt
	$(call run_stage,$(OPENROAD) flow/route_global.tcl,5_1_grt)

ifndef ECO_START
$(BUILD)/5_2_route.odb: $(KEYS)/5_2_route
	$(call run_stage,$(OPENROAD) flow/route_detail.tcl,5_2_route)
endif

$(BUILD)/5_3_close.odb: $(KEYS)/5_3_close
	$(call run_stage,env ECO_START=$(ECO_START) $(OPENROAD) flow/route_close.tcl,5_3_close)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(KEYS)/6_final
	$(call run_stage,env ROUTED_STAGE=$(ROUTED_STAGE) $(OPENROAD) flow/finish.tcl,6_final)

$(BUILD)/6_final.gds: $(KEYS)/6_final_gds
	$(call run_stage,$(PYTHON) flow/gds.py $(BUILD)/6_final.def $@,6_final_gds)

$(BUILD)/6_final.png: $(KEYS)/6_final_png
	$(call run_stage,$(PYTHON) flow/image.py $(BUILD)/6_final.gds $@,6_final_png)

# ---- Hand-off views ---------------------------------------------------------
# Each corner's timing model is written in an OpenROAD session of its own.
VIEW_CORNERS = slow typ fast

.PHONY: views

$(KEYS)/views_%: $(BUILD)/6_final.odb flow/views.tcl $(STAGE_FILES) FORCE
	$(call content_key,$*)

$(BUILD)/views/fmc_enc_%.lib: $(KEYS)/views_%
	$(call run_stage,env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl,views_$*)

$(BUILD)/views/fmc_enc.lef: $(BUILD)/views/fmc_enc_slow.lib

# Each mode's SDC is written in a session of its own, with the outside driver
# that the timing models leave out.
VIEW_MODES = func shift

$(KEYS)/views_%_sdc: $(BUILD)/6_final.odb flow/views.tcl $(STAGE_FILES) FORCE
	$(call content_key,$*)

$(BUILD)/views/fmc_enc_%.sdc: $(KEYS)/views_%_sdc
	$(call run_stage,env VIEW_CORNER=slow VIEW_MODE=$* SDC_FILE=constraints/fmc_enc_$*.sdc $(OPENROAD) flow/views.tcl,views_$*_sdc)

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/fmc_enc_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(BUILD)/views/fmc_enc_$(mode).sdc) $(BUILD)/6_final.gds
	cp $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/views/

# The whole flow from a clean checkout into build/fmc_enc, then the sign-off
# command and the project's own checks, then stepping B0 by the ECO on that
# database (mk/eco.mk). It runs outside CI. Every check runs even when an
# earlier one fails, and any failure fails the target.
signoff:
	rm -rf build/fmc_enc build/fmc_enc_b0
	$(MAKE) gds views BUILD=build/fmc_enc
	@status=0; \
	$(SIGNOFF) run signoff/fmc_enc.toml -j $(THREADS) --out $(SIGNOFF_OUT)/fmc_enc --record || status=1; \
	$(MAKE) -k $(OWN_CHECKS) BUILD=build/fmc_enc || status=1; \
	$(MAKE) b0-signoff || status=1; \
	exit $$status

# ---- Checks -----------------------------------------------------------------
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl
CHECK_DB       ?= $(BUILD)/4_place.odb

check-floorplan: $(CHECK_DB) $(CHECK_FILES)
	@mkdir -p $(BUILD)/logs
	@env DATABASE=$(CHECK_DB) $(CHECK_FLOORPLAN) > $(BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|NOTE|ERROR)|check_floorplan' $(BUILD)/logs/check_floorplan.log; \
	if grep -E '\[WARNING STA-[0-9]+\] .*not found' $(BUILD)/logs/check_floorplan.log; then exit 1; fi; \
	exit $$status

ci-flow: check-floorplan

# Each bad input must make its rule fail. A case file names that rule in a
# "# rule:" line. An SDC replaces the constraints, a *_settings.tcl file the
# flow settings, and any other Tcl file damages the database after loading.
FLOORPLAN_CASES = $(sort $(wildcard tests/cases/floorplan/*.tcl tests/cases/floorplan/*.sdc))

check-floorplan-selftest: $(CHECK_DB) $(CHECK_FILES) $(FLOORPLAN_CASES)
	@mkdir -p $(BUILD)/logs/floorplan_cases
	@failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	    name=$$(basename $$case); \
	    rule=$$(sed -n 's/^# rule: *//p' $$case); \
	    case $$name in \
	        *.sdc)          inputs="SDC_FILE=$$case" ;; \
	        *_settings.tcl) inputs="SETTINGS=$$case" ;; \
	        *)              inputs="DAMAGE=$$case" ;; \
	    esac; \
	    log=$(BUILD)/logs/floorplan_cases/$$name.log; \
	    env DATABASE=$(CHECK_DB) $$inputs $(CHECK_FLOORPLAN) > $$log 2>&1; \
	    status=$$?; \
	    if [ -n "$$rule" ] && [ $$status -ne 0 ] && grep -q "^FAIL $$rule:" $$log; then \
	        echo "case $$name: rule $$rule fails as expected"; \
	    else \
	        echo "case $$name: rule '$$rule' did not fail (exit $$status)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

clean-flow:
	rm -rf $(BUILD)

# ---- Tests ------------------------------------------------------------------
# make test is the project's test command, run by CI on every landing.
SIGNOFF     ?= signoff
CONFIG      ?= signoff/fmc_enc.toml
SIGNOFF_OUT ?= build/signoff
TEST_STEPS   = test-model test-vectors test-function ci-flow test-early check-four-state check-four-state-selftest \
               check-antenna-gds-selftest b0-src b0-src-selftest

.PHONY: test $(TEST_STEPS)

test:
	@scripts/run_steps.sh $(MAKE) $(TEST_STEPS)

# The model's self-test passes on the worked examples and must fail on the
# copy with one wrong figure.
test-model:
	python3 -m model.fmc_model tests/cases/model_examples.txt
	@mkdir -p build
	@if python3 -m model.fmc_model tests/cases/model_examples_bad.txt > build/model_bad.log 2>&1; then \
	    echo "model self-test passed on a wrong example"; exit 1; fi
	@grep -q '^FAIL flat: trial 2 error 36, expected 35' build/model_bad.log || \
	    { echo "model self-test failed for another reason:"; cat build/model_bad.log; exit 1; }
	@echo "model self-test fails on tests/cases/model_examples_bad.txt as expected"

# The committed vectors are exactly what the generator writes.
test-vectors:
	@rm -rf build/vectors && mkdir -p build/vectors
	python3 model/gen_cases.py build/vectors > build/vectors.log
	diff -r -q tests/cases build/vectors -x floorplan -x faults -x four_state -x own_timing -x scan_shift -x idle_power -x eco_frozen -x reset_assertion -x 'model_examples*' -x b0 -x b0_patch -x antenna

test-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(THREADS) --out $(SIGNOFF_OUT)/ci-function

test-early: $(BUILD)/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/4_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci-early

# ---- Own checks ---------------------------------------------------------------
include mk/four_state.mk
include mk/antenna.mk
include mk/own_timing.mk
include mk/own_sim.mk
include mk/size.mk
include mk/b0.mk
include mk/eco.mk

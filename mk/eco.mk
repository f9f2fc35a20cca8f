# ============================================================================
# eco.mk  ECO-1 on the routed database of stepping A0
# ============================================================================

# ---- Inputs -------------------------------------------------------------------
# The ECO build folder takes the patched RTL (mk/b0.mk), synthesizes it for
# the equivalence check and the new registers' cones, synthesizes the bias
# unit alone, and patches the start database.
ECO_UNIT      ?= fmc_palette_bias
ECO_REGISTERS ?= u_config.palette_bias*

ifdef ECO_START
STDCELL_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW    = $(foreach master,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

$(BUILD)/1_synth.json: $(BUILD)/1_synth.v
	$(YOSYS) -q -p "$(foreach lib,$(STDCELL_SLOW) $(SRAM_SLOW),read_liberty -lib $(lib);) read_verilog $<; write_json $@"

$(BUILD)/eco_cone.tcl: $(BUILD)/1_synth.json flow/eco_patch.py
	$(PYTHON) flow/eco_patch.py cone $< $@ --registers '$(ECO_REGISTERS)'

$(KEYS)/eco_unit: $(filter %/$(ECO_UNIT).sv,$(RTL)) flow/synth_unit.tcl flow/kit.tcl $(SETTINGS) FORCE
	$(call content_key,$(ECO_UNIT))

$(BUILD)/eco_unit.json: $(KEYS)/eco_unit
	@test -n "$(filter %/$(ECO_UNIT).sv,$(RTL))" || { echo "no $(ECO_UNIT).sv in the RTL"; exit 1; }
	$(call run_stage,env UNIT=$(ECO_UNIT) UNIT_FILES="$(filter %/$(ECO_UNIT).sv,$(RTL))" UNIT_NETLIST=$(BUILD)/eco_unit.v $(YOSYS) -c flow/synth_unit.tcl,eco_unit)

$(BUILD)/eco_unit.tcl: $(BUILD)/eco_unit.json flow/eco_patch.py
	$(PYTHON) flow/eco_patch.py unit $< $@ --top $(ECO_UNIT)

$(KEYS)/5_2_route: $(ECO_START) $(BUILD)/eco_cone.tcl $(BUILD)/eco_unit.tcl flow/eco.tcl $(STAGE_FILES) FORCE
	$(call content_key,$(ECO_START))

$(BUILD)/5_2_route.odb: $(KEYS)/5_2_route
	$(call run_stage,env ECO_START=$(ECO_START) $(OPENROAD) flow/eco.tcl,5_2_route_eco)
endif

# ---- Frozen SRAM placement and power grid --------------------------------------
# The sign-off's [frozen] table holds pins, outline and clock tree. The SRAMs'
# places and every supply wire and via are compared here, as text dumps of
# the start and final databases.
.PHONY: check-eco-frozen check-eco-frozen-selftest

FROZEN_DUMP = env FLOW_DIR=$(FLOW_DIR) $(OPENROAD) scripts/eco/dump_frozen.tcl
ECO_FROZEN_CASES = $(sort $(wildcard tests/cases/eco_frozen/*.tcl))

check-eco-frozen:
	@test -n "$(ECO_START)" || { echo "check-eco-frozen needs ECO_START"; exit 1; }
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@env DATABASE=$(ECO_START) DUMP=$(BUILD)/reports/frozen_start.txt $(FROZEN_DUMP) > $(BUILD)/logs/frozen_start.log 2>&1 || \
	    { tail $(BUILD)/logs/frozen_start.log; exit 1; }
	@env DATABASE=$(BUILD)/6_final.odb DUMP=$(BUILD)/reports/frozen_final.txt $(FROZEN_DUMP) > $(BUILD)/logs/frozen_final.log 2>&1 || \
	    { tail $(BUILD)/logs/frozen_final.log; exit 1; }
	@test -s $(BUILD)/reports/frozen_start.txt || { echo "FAIL empty dump of $(ECO_START)"; exit 1; }
	@if diff $(BUILD)/reports/frozen_start.txt $(BUILD)/reports/frozen_final.txt > $(BUILD)/reports/frozen.diff; then \
	    echo "PASS eco_frozen: $$(grep -c '^macro' $(BUILD)/reports/frozen_start.txt) SRAMs and $$(grep -c '^wire' $(BUILD)/reports/frozen_start.txt) supply shapes unchanged"; \
	else \
	    echo "FAIL eco_frozen: $$(grep -c '^[<>]' $(BUILD)/reports/frozen.diff) lines differ ($(BUILD)/reports/frozen.diff)"; exit 1; \
	fi

# Each case damages the start database after loading, and the dump must then
# differ from the undamaged one.
check-eco-frozen-selftest:
	@test -n "$(ECO_START)" || { echo "check-eco-frozen-selftest needs ECO_START"; exit 1; }
	@test -n "$(ECO_FROZEN_CASES)" || { echo "no cases in tests/cases/eco_frozen"; exit 1; }
	@mkdir -p $(BUILD)/logs/eco_frozen_cases
	@env DATABASE=$(ECO_START) DUMP=$(BUILD)/logs/eco_frozen_cases/clean.txt $(FROZEN_DUMP) > $(BUILD)/logs/eco_frozen_cases/clean.log 2>&1
	@failed=0; \
	for case in $(ECO_FROZEN_CASES); do \
	    name=$$(basename $$case .tcl); \
	    env DATABASE=$(ECO_START) DAMAGE=$$case DUMP=$(BUILD)/logs/eco_frozen_cases/$$name.txt $(FROZEN_DUMP) \
	        > $(BUILD)/logs/eco_frozen_cases/$$name.log 2>&1 || { echo "case $$name: dump failed"; failed=1; continue; }; \
	    if cmp -s $(BUILD)/logs/eco_frozen_cases/clean.txt $(BUILD)/logs/eco_frozen_cases/$$name.txt; then \
	        echo "case $$name: no difference found"; failed=1; \
	    else \
	        echo "case $$name: differs as expected"; \
	    fi; \
	done; \
	exit $$failed

# ---- Stepping B0 ---------------------------------------------------------------
# B0 is built from A0's final database: the patched sources first, then the
# ECO build folder with its own synthesis, the ECO stage, fill, GDS and views.
.PHONY: b0-gds b0-signoff b0-checks

B0_START ?= build/fmc_enc/6_final.odb
B0_MAKE   = $(MAKE) BUILD=$(B0_BUILD) ECO_START=$(B0_START) RTL="$$(ls $(B0_SRC)/rtl/*.sv | tr '\n' ' ')" \
            CHAIN_REPORT=$(B0_BUILD)/reports/4_scan_chains.rpt \
            TIMING_LIMITS=scripts/own_timing/limits_b0.tcl LEAVES_CASES=config_leaves_b0 \
            POWER_TB=$(B0_SRC)/tb/fmc_enc_tb.sv

b0-gds:
	@test -f $(B0_START) || { echo "no start database $(B0_START): build A0 first"; exit 1; }
	$(MAKE) b0-src
	$(B0_MAKE) gds views

# The sign-off's frozen table starts from B0_START. b0-checks runs B0's own
# checks alone, for example beside a sign-off run.
b0-signoff: b0-gds
	@status=0; \
	$(SIGNOFF) run $(B0_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/fmc_enc_b0 --record \
	    -D build=$(B0_BUILD) -D start=$(B0_START) || status=1; \
	$(MAKE) b0-checks || status=1; \
	exit $$status

b0-checks:
	$(B0_MAKE) -k $(OWN_CHECKS) check-eco-frozen check-eco-frozen-selftest

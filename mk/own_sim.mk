# ============================================================================
# own_sim.mk  Scan shift and idle power simulations of the netlist
# ============================================================================

# ---- Inputs -----------------------------------------------------------------
# PARASITICS is extract (routed database), placement (estimate for an unrouted
# database) or the path of a SPEF file.
NETLIST        ?= $(BUILD)/6_final.v
ODB            ?= $(BUILD)/6_final.odb
CHAIN_REPORT   ?= $(BUILD)/reports/4_scan_chains.rpt
PARASITICS     ?= extract
SCAN_SEED      ?= 1
IDLE_LIMIT_PCT ?= 15
SIM_THREADS    ?= 4

IVERILOG  ?= iverilog
VVP       ?= vvp
VERILATOR ?= verilator

SIM_DIR     = $(BUILD)/netlist_sim
POWER_DIR   = $(SIM_DIR)/power
SRAM_VIEWS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(SRAM_VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              $(SRAM_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(SRAM_VIEWS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS = $(SIM_DIR)/sg13g2_cells.v scripts/netlist_sim/sg13g2_slgcp_1.v

export CHAIN_REPORT CELL_MODELS SRAM_MODELS SCAN_SEED OPENROAD IVERILOG VVP

.PHONY: cell-models check-scan-shift check-scan-shift-selftest check-idle-power check-idle-power-selftest

# ---- Cell models ------------------------------------------------------------
# Functional models from the typical Liberty. The scan clock gate has only a
# statetable there, so its model is kept beside the scripts.
cell-models: $(SIM_DIR)/sg13g2_cells.v

$(SIM_DIR)/sg13g2_cells.v: $(CELL_LIB)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(CELL_LIB); write_verilog -noattr $@"

# ---- Scan shift -------------------------------------------------------------
SCAN_SCRIPTS = scripts/netlist_sim/check_scan_shift.sh scripts/netlist_sim/trace_chains.tcl \
               scripts/netlist_sim/scan_shift_tb.sv

check-scan-shift: $(SIM_DIR)/sg13g2_cells.v $(SCAN_SCRIPTS)
	scripts/netlist_sim/check_scan_shift.sh $(NETLIST) $(SIM_DIR)/scan_shift $(BUILD)/reports/scan_shift.rpt

# Each case damages a copy of the netlist and names the failure it expects
SCAN_CASES = $(sort $(wildcard tests/cases/scan_shift/*.case))

check-scan-shift-selftest: $(SIM_DIR)/sg13g2_cells.v $(SCAN_SCRIPTS) scripts/netlist_sim/damage_netlist.py $(SCAN_CASES)
	@test -n "$(SCAN_CASES)" || { echo "no cases in tests/cases/scan_shift"; exit 1; }
	@failed=0; \
	for case in $(SCAN_CASES); do \
	    name=$$(basename $$case .case); \
	    work=$(SIM_DIR)/scan_cases/$$name; \
	    damage=$$(sed -n 's/^damage: *//p' $$case); \
	    expect=$$(sed -n 's/^expect: *//p' $$case); \
	    mkdir -p $$work; \
	    if ! $(PYTHON) scripts/netlist_sim/damage_netlist.py $(NETLIST) $(CHAIN_REPORT) $$work/fmc_enc.v $$damage; then \
	        echo "case $$name: the netlist could not be damaged"; failed=1; continue; \
	    fi; \
	    scripts/netlist_sim/check_scan_shift.sh $$work/fmc_enc.v $$work $$work/scan_shift.rpt > $$work/check.log 2>&1; \
	    status=$$?; \
	    if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -E -q -- "$$expect" $$work/check.log; then \
	        echo "case $$name: fails as expected: $$(grep -E -m1 -- "$$expect" $$work/check.log)"; \
	    else \
	        echo "case $$name: did not fail with '$$expect' (exit $$status), see $$work/check.log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ---- Workload simulation ----------------------------------------------------
# The simulator is rebuilt when the netlist or a source changes in content.
# B0's build runs its own (patched) bench, mk/eco.mk.
POWER_TB     ?= tb/fmc_enc_tb.sv
POWER_SOURCES = $(POWER_TB) scripts/netlist_sim/power_main.cpp $(CELL_MODELS) $(SRAM_MODELS)

$(POWER_DIR)/sources.key: $(SIM_DIR)/sg13g2_cells.v FORCE
	@test -f $(NETLIST) || { echo "FAIL idle_power: missing input $(NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(NETLIST) $(POWER_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(POWER_DIR)/model/power_sim: $(POWER_DIR)/sources.key
	@rm -rf $(@D)
	$(VERILATOR) --cc --exe --build -j $(SIM_THREADS) --timing --trace-vcd --trace-underscore \
	    -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL --top-module fmc_enc_tb \
	    -Mdir $(@D) -o power_sim $(POWER_SOURCES) $(NETLIST) > $(POWER_DIR)/verilator.log 2>&1 || \
	    { tail -20 $(POWER_DIR)/verilator.log; exit 1; }

$(POWER_DIR)/busy.vcd $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.log &: $(POWER_DIR)/model/power_sim \
        scripts/netlist_sim/workload_windows.sh $(wildcard tests/cases/workload.*.hex)
	scripts/netlist_sim/workload_windows.sh $(POWER_DIR)/model/power_sim $(POWER_DIR)

# ---- Idle power -------------------------------------------------------------
# IDLE_LIMIT_PCT is the specification's idle limit against the workload.
IDLE_POWER = env THREADS=$(SIM_THREADS) ODB=$(ODB) VCD_SCOPE=TOP/fmc_enc_tb/dut PARASITICS=$(PARASITICS) LIMIT_PCT=$(IDLE_LIMIT_PCT) \
             $(OPENROAD) scripts/netlist_sim/idle_power.tcl

check-idle-power: $(POWER_DIR)/busy.vcd $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.log scripts/netlist_sim/idle_power.tcl
	@mkdir -p $(BUILD)/reports
	@env WORKLOAD_LOG=$(POWER_DIR)/workload.log BUSY_VCD=$(POWER_DIR)/busy.vcd IDLE_VCD=$(POWER_DIR)/idle.vcd \
	    REPORT=$(BUILD)/reports/idle_power.rpt $(IDLE_POWER) > $(POWER_DIR)/idle_power.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)|Error' $(POWER_DIR)/idle_power.log || tail -5 $(POWER_DIR)/idle_power.log; \
	grep -q '^PASS idle_power' $(POWER_DIR)/idle_power.log && exit $$status; exit 1

# Each case replaces the workload log or a window's VCD and names the failure
# it expects. A bare file name is one of the workload folder's own files.
POWER_CASES = $(sort $(wildcard tests/cases/idle_power/*.case))

check-idle-power-selftest: $(POWER_DIR)/busy.vcd $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.log \
        scripts/netlist_sim/idle_power.tcl $(POWER_CASES)
	@test -n "$(POWER_CASES)" || { echo "no cases in tests/cases/idle_power"; exit 1; }
	@case_input() { \
	    value=$$(sed -n "s/^$$2: *//p" $$1); value=$${value:-$$3}; \
	    case $$value in */*) echo $$value ;; *) echo $(POWER_DIR)/$$value ;; esac; \
	}; \
	failed=0; \
	for case in $(POWER_CASES); do \
	    name=$$(basename $$case .case); \
	    work=$(SIM_DIR)/power_cases/$$name; \
	    log=$$(case_input $$case workload_log workload.log); \
	    busy=$$(case_input $$case busy_vcd busy.vcd); \
	    idle=$$(case_input $$case idle_vcd idle.vcd); \
	    expect=$$(sed -n 's/^expect: *//p' $$case); \
	    mkdir -p $$work; \
	    env WORKLOAD_LOG=$$log BUSY_VCD=$$busy IDLE_VCD=$$idle \
	        REPORT=$$work/idle_power.rpt $(IDLE_POWER) > $$work/check.log 2>&1; \
	    status=$$?; \
	    if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -E -q -- "$$expect" $$work/check.log; then \
	        echo "case $$name: fails as expected: $$(grep -E -m1 -- "$$expect" $$work/check.log)"; \
	    else \
	        echo "case $$name: did not fail with '$$expect' (exit $$status), see $$work/check.log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

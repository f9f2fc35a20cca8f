# ============================================================================
# fmc_enc_b0.toml  Sign-off configuration of stepping B0 (ECO-1)
# ============================================================================
include = "signoff/fmc_enc_b0.limits.toml"
design = "eco/design_b0.json"
patience = 4

[vars]
build = "build/fmc_enc_b0"
start = "build/fmc_enc/6_final.odb"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ---- Kit SRAMs ---------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---- Decks --------------------------------------------------------------------
# The drc check also runs the kit's antenna deck made strict at run time
# (scripts/antenna/antenna_strict.drc): the check_antennas that the antenna
# check runs sees an SRAM pin only as its LEF states it, and the kit's deck
# takes a net as protected by a diode or driver that only a higher metal joins.
[decks]
own = ["scripts/antenna/antenna_strict.drc"]

# ---- Modes -------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fmc_enc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fmc_enc_shift.sdc"]

# ---- Scan --------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chain stitching and the test enables of the clock gates are added after synthesis"

# ---- Crossings ---------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the asynchronous reset input is released through the two-stage synchronizer"

# ---- Power -------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"

# ---- Structure ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axis_tlast"]
reason = "framing counts beats against FRAME_WIDTH, so the end-of-line flag is not read"

# ---- Faults ------------------------------------------------------------------
# B0 simulates the patched copy, so a fault in rtl/ needs that copy remade.
[[fault]]
patch = "tests/cases/faults/output_idle_zero.patch"
build = "make b0-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/b0_boundary_old_value.patch"
fails = "bench"

# ---- Frozen items of the A0 database -------------------------------------------
# The ECO starts from A0's final database and keeps its pins, their order,
# the outline and the clock tree. SRAM placement and the supply grid are held
# by the project's own check (make check-eco-frozen).
[frozen]
start  = "$start"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_config.palette_bias*"]
reason = "the eight PALETTE_BIAS flops are new sinks of two existing configuration leaves, four on each; the leaves themselves keep their cells and places"

# ---- ECO disturbance -------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300

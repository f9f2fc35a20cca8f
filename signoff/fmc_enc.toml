# ============================================================================
# fmc_enc.toml  Sign-off configuration of stepping A0
# ============================================================================
include = "signoff/fmc_enc.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/fmc_enc"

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
[[fault]]
patch = "tests/cases/faults/small_code_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/output_idle_zero.patch"
fails = "bench"

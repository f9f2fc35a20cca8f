# Tamarisk-FMC encoder

`fmc_enc` is the overdrive frame-memory compressor of a 1080p120 monitor timing
controller. It takes two RGB888 pixels a clock at 137.5 MHz and turns every 8x2
block into one 128-bit code (3:1), chosen per block from DPCM, Haar and
two-colour palette trials by the lowest reconstruction error. It is one flat
block in IHP SG13G2 with eight kit SRAMs: four 256x48 line buffers and four
256x64 staging memories. Stepping A0 is built from the RTL; stepping B0 adds
ECO-1 (palette preference) on the routed A0 database.

![Routed block, stepping B0, release 1.9](runs/rel19/fmc_enc_b0_routed.png)

Release 1.9 is commit e68a650 (`runs/r29_release19.rst`). It puts an antenna
diode at each of the 2,000 SRAM signal inputs and at each of the 448 cell
inputs that an SRAM output drives, the 538 diodes of inputs that logic drives
locked under the two Metal2 tracks beside their pin, and the sign-off's drc
check runs the kit's antenna deck, made strict, on the GDS with the SRAMs'
own metal and gates (`scripts/antenna/antenna_strict.drc`, specification
section 8). Release 1.8's A0, rebuilt from 496ec48 with 4 threads, breaks
that deck at three SRAM inputs (ratio 228.9, 224.1 and 218.3 against 200),
which `check_antennas` passed. The closing stage now
also moves a clock gate whose sinks' slew is too high. A0 was built in clean
checkouts beside the project (stages to the clock tree at 496ec48, the rest
at commits whose stage inputs equal e68a650's) and B0 made from it by `make
b0-gds`. A0: SIGNOFF PASS with 30 checks passed, setup +0.015 ns, hold +0.083 ns, the reset's fall +0.384 ns at the slow corner, no item of the strict antenna deck; every own check passes (idle power 13.92%). B0: SIGNOFF PASS with 31 checks passed, setup +0.037 ns, hold +0.083 ns, 278 ECO cells of the 300 allowed (260 added, 18 moved); every own check passes (idle power 13.90%, SRAM places and 56,362 supply shapes unchanged). No `signoff run --release` was
made for this release.

## Targets and results

The sign-off figures come from `signoff run` on each database, the others from
the project's own checks (`mk/`). Release 1.8's columns are kept for
comparison. `runs/signoff.csv` holds release 1.9's recorded figures.

| Target | Limit | A0, release 1.9 | B0, release 1.9 | A0, release 1.8 | B0, release 1.8 |
|---|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps uncertainty | slack >= 0 | pass (+0.015 ns) | pass (+0.037 ns) | pass (+0.029 ns) | pass (+0.100 ns) |
| Reset's fall to the stream outputs (0.5 ns budget), slow / typical / fast | slack >= 0 | pass (+0.384 / +1.339 / +1.893 ns) | pass (+0.384 / +1.339 / +1.893 ns) | pass (+0.332 / +1.307 / +1.873 ns) | pass (+0.332 / +1.307 / +1.873 ns) |
| Hold, every mode and corner | slack >= 0 | pass (+0.083 ns) | pass (+0.083 ns) | pass (+0.080 ns) | pass (+0.081 ns) |
| Clock-pin slew at the typical corner | 150 ps | pass (141.9 ps) | pass (141.9 ps) | pass | pass |
| Slew, capacitance, fanout, port buffers | Liberty limits | pass | pass | pass | pass |
| DRC, LVS, antennas (`check_antennas`), routing | clean | pass | pass | pass | pass |
| Antennas in the GDS with the SRAMs' own metal and gates (strict deck, sign-off drc and own check) | ratio below 200 | pass (no item) | pass (no item) | fail: 3 SRAM inputs, 228.9 / 224.1 / 218.3 (rebuilt at 496ec48, 4 threads) | not run |
| Frozen items, ECO cells | pins, outline, tree; 300 cells | - | pass; 278 cells (sign-off count) | - | pass; 274 cells (sign-off count) |
| Throughput | 8 cycles a block | 8 | 8 | 8 | 8 |
| Latency, last beat to staging write | 12 cycles | 11 | 11 | 11 | 11 |
| Clock insertion / skew | 2.7 ns / 0.6 ns | 2.330 / 0.457 ns | 2.339 / 0.456 ns | 2.364 / 0.508 ns | 2.374 / 0.510 ns |
| Utilization ((cells + SRAMs) / core) | 52% at RTL freeze; own check 50 to 54% | 52.17% (2,448 SRAM diodes, 13,325 um2) | 52.28% | 51.73% | 51.84% |
| Idle power | 15% of workload | 13.92% | 13.90% | 13.88% | 13.86% |
| SRAM input hold, four sessions | slack >= 0 | +0.089 ns | +0.088 ns | +0.083 ns | +0.082 ns |
| Configuration leaves | A0: room for ECO-1; B0: its flops on A0's leaves | pass | pass | pass | pass |
| Every flip-flop's clear on the reset tree (own check) | all | pass (5,910) | pass (5,918) | pass (5,910) | pass (5,918) |
| Scan shift, 8 chains | pass | pass (1,510 cycles) | pass (1,526 cycles) | pass (1,510 cycles) | pass (1,526 cycles) |
| Four-state reset, control outputs | no X | pass | pass | pass | pass |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass | pass | pass | pass | pass |
| Static IR drop, power grid | 3% a rail | pass | pass | pass | pass |
| SRAM places and supply wires kept (own check) | unchanged | - | pass | - | pass |

The reset's fall is bounded at 6.55 ns from the pin less each output's delay;
its shortest path, 0.66 ns to `s_axis_tready` at the fast corner, is read by
an own session (`runs/rel18/reset_fall_min.tcl`), not by the sign-off, which
takes hold off an asynchronous input.

The requirements estimate about 31,000 instances. The design synthesizes to
40,937 cells at `DPCM_STEPS` = 2 and about 6,700 more for each further step, so
the specification's planned size (section 1.2) now rests on those measured
figures (run s1, `runs/size_by_step.rst`).

## Releases

The releases are listed below.

| Release | Commit | Contents |
|---|---|---|
| 1.0 | 5f51c59 (A0), 1d07100 (B0) | A0 and B0 GDS, netlists, LEF, Liberty and SPEF for each corner, SDC for each mode; not signed off |
| 1.1 | 2674c96 (A0 and B0, one `make signoff`) | The same views of both steppings; not signed off (setup of both, idle power of both) |
| 1.2 | 64e44d3 (A0 by `make signoff`, B0 by `make b0-signoff` in the same checkout) | The same views of both steppings; not signed off (setup of both) |
| 1.3 | a23f498 (A0 by `make signoff`, B0 by `make b0-signoff` in the same checkout) | The same views of both steppings; A0 signed off (SIGNOFF PASS, also with `--release`), B0 not (setup) |
| 1.4 | 4a3e981 (A0 by `make signoff`, B0 by `make b0-signoff` in the same checkout) | The same views of both steppings, timing models without the input driver; A0 signed off (SIGNOFF PASS, also with `--release`), B0 not (setup) |
| 1.5 | 77a2ba9 (A0 by `make signoff` at b31f8ea, B0 by `make b0-signoff` in the same checkout at 77a2ba9) | The same views of both steppings, B0 with the reworked ECO; A0 signed off (SIGNOFF PASS, also with `--release`), B0 not (setup) |
| 1.6 | b9f742a (A0 by `make signoff` at d62f928, its closing stage rebuilt bit-identical at b9f742a; B0 by `make b0-signoff` in the same checkout at b9f742a) | The same views of both steppings, B0 with the bias flop's load and A0's inverters placed for the units; A0 signed off (SIGNOFF PASS, also with `--release`), B0 not (setup) |
| 1.7 | e6afb90 (A0: release 1.6's database, signed off again at 607ddac; B0 by `make b0-signoff` at 607ddac, signed off at e6afb90) | The same views of both steppings, B0 with the placement optimizer on the ECO's cells; both steppings signed off (SIGNOFF PASS, also with `--release`) |
| 1.8 | 94a1059 (A0 by `make gds views` at 7931cb5 in one clean checkout, signed off at f04d37f; B0 by `make b0-gds` there, signed off at 9a79409) | The same views of both steppings, with the reset's fall timed to the stream outputs, reset branches for the port registers, and timing models that hold the fall arcs from `rst_n`; both steppings signed off (SIGNOFF PASS; A0 also with `--release`) |
| 1.9 | e68a650 (A0 by `make gds views` in clean checkouts, stage inputs of e68a650, signed off there; B0 by `make b0-gds` there) | The same views of both steppings, with antenna diodes at the SRAM pins, the strict antenna deck in the sign-off's drc check, and clock gates moved to their sinks by the closing stage; both steppings signed off (SIGNOFF PASS; no `--release` run) |

## Building and testing

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout, Python 3, the IHP SG13G2 kit in
`$PDK_ROOT` and the platform files of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | The test command (CI): model self-test, vector regeneration check, `signoff` function checks (lock, design, bench, coverage, mutants, faults), the flow through placement with the floorplan check, `signoff run --early` on the placed database, the four-state check and its self-test, the antenna deck's self-test, and B0's patched sources (`b0-src`) with their self-test |
| `make place` | Synthesis, floorplan, power grid, global and detailed placement into `build/fmc_enc` |
| `make check-floorplan` | The floorplan and scan rules on the placed database |
| `make check-floorplan-selftest` | Each floorplan rule on its bad input in `tests/cases/floorplan` |
| `make gds` | Clock tree, global and detailed routing with up to four repair rounds on the extracted wires (sizing only from the third), up to three closing rounds on the routed database (each extracted in a session of its own), fill and GDS |
| `make views` | Hand-off views in `build/fmc_enc/views`: GDS, netlist, LEF, SPEF and a timing model for each corner, SDC for each mode |
| `make signoff` | A0 from a clean build folder, `signoff run --record` and the own checks, then B0 by `make b0-signoff` |
| `make check-clock`, `check-sram-hold`, `check-config-leaves`, `check-reset-reach` | Own timing checks on the final database (`mk/own_timing.mk`); the last walks the reset tree and fails if a flip-flop's clear is not on it |
| `make check-scan-shift`, `check-idle-power`, `check-four-state` | Own simulations: scan shift through all chains, idle power, four-state reset (`mk/`) |
| `make check-antenna-gds` | The kit's antenna deck, made strict (`scripts/antenna/antenna_strict.drc`), on the final GDS with the SRAMs' own metal and gates; gives each failing gate's ratio and fails on any item (`mk/antenna.mk`). The sign-off's drc check runs the same deck |
| `make b0-src`, `b0-function` | Stepping B0's sources: A0's RTL, bench and model with the patches in `eco/` applied to a copy with no fuzz, and its function checks |
| `make b0-gds`, `b0-signoff`, `b0-checks` | ECO-1 on A0's final database into `build/fmc_enc_b0` (`mk/eco.mk`), the closing rounds within the ECO's allowance, its views, sign-off and own checks; `b0-checks` runs the own checks alone |
| `make check-eco-frozen` | SRAM places and every supply wire and via of B0 against A0's database |
| `make size` | Synthesized cells by unit and by `DPCM_STEPS` (run s1) |

Each own check has a `-selftest` target that runs it on bad inputs in
`tests/cases/`. Stages rerun only when the content of their inputs changes. `build/` may be a
link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/`, `model/`, `tests/cases/` | Testbench, Python reference model and vector generator, generated vectors and bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of A0 and B0 and the specification's locked limits |
| `eco/` | ECO-1: the RTL, model and bench patches of stepping B0 and its design description |
| `doc/` | Specification, interface, design review, verification plan |
| `runs/` | Run table and records |

## Open items

Nothing is pending in `signoff/pending`.

- The sign-off's antenna check runs `check_antennas`, which reads an SRAM pin
  only as its LEF states it. The strict deck, run by the sign-off's drc
  check as an own deck and by `make check-antenna-gds`, is what holds the
  SRAM inputs; it is the project's own script, seen to fail on release 1.8's
  GDS and on its self-test's bare wire.
- The closing stage no longer removes delay-only buffers: with the locked
  SRAM diodes, `remove_buffers` stopped it with GRT-0703 on buffers that
  touch no SRAM net, and the cause was not found. The route stage's sizing
  rounds leave out the buffer-removal move, after a segmentation fault in it
  (`runs/r29_release19.rst`).
- The sign-off bounds only the late side of the reset's fall. It takes hold
  off `rst_n`, as it does for every asynchronous input, so the early side
  (0.66 ns to `s_axis_tready` at the fast corner in release 1.8, against
  0.05 ns) is read by an own session, not checked by any run
  (`runs/r28_release18.rst`); it was not read again for release 1.9.
- The reset's false path to the SRAM inputs rests on the memories never
  being read before they are written after reset. No assertion checks that;
  the bench's `reset` run is the only evidence. The false path through a
  clocked fall of `stage_second` rests on a written proof (specification,
  section 10), not on an assertion.
- Thin margins: A0 setup +0.015 ns, B0 +0.037 ns, the reset's fall +0.384 ns; the closing stage stops at zero slack (`runs/r19_closing.rst`).
- Two guards of the ECO script have not been seen to fail on a bad input: the
  hold multiplexer's form check and the stop when the placement optimizer
  moves a start cell. The closing stage's clock-gate move has run on one
  gate only.
- The views have been compared with and without the input driver only; no
  chip-level timing has been run with them.
- No `signoff run --release` was made for release 1.9.

# Tamarisk-FMC encoder

`fmc_enc` is the overdrive frame-memory compressor of a 1080p120 monitor timing
controller. It takes two RGB888 pixels a clock at 137.5 MHz and turns every 8x2
block into one 128-bit code (3:1), chosen per block from DPCM, Haar and
two-colour palette trials by the lowest reconstruction error. It is one flat
block in IHP SG13G2 with eight kit SRAMs: four 256x48 line buffers and four
256x64 staging memories. Stepping A0 is built from the RTL; stepping B0 adds
ECO-1 (palette preference) on the routed A0 database.

![Routed block, stepping B0, release 1.7](runs/rel17/fmc_enc_b0_routed.png)

Both steppings are **signed off**. Release 1.7 is commit e6afb90
(`runs/r27_release17.rst`). One clean checkout of commit 607ddac took release
1.6's A0 build folder (A0 built at d62f928; its closing stage rebuilt
bit-identical at b9f742a; no A0 stage input differs at 607ddac), signed A0
off again and made B0 with `make b0-signoff`. B0's first sign-off found every
check passing and failed only the stale pending row of B0's setup, which
commit 17e78ea removed; the checkout was moved forward for B0's sign-off,
its `--release` run (after the new figures were recorded, commit e6afb90),
and A0's own checks and `--release` run. A0: SIGNOFF PASS with 30 checks
passed, `--release` SIGNOFF PASS with 31; every own check passes (setup
+0.008 ns, hold +0.081 ns, idle power 13.82% against 15%). A0 is the same
database as in releases 1.3 to 1.6. B0: SIGNOFF PASS with 31 checks passed
and `--release` SIGNOFF PASS with 32, setup +0.104 ns, hold +0.081 ns, 281
ECO cells of the 300 allowed; every own check passes. B0's ECO of release 1.7
drives each bias flop's Q only into its repeater, keeps A0's antenna diodes
with the comparators' gates, moves seven of A0's inverters beside the bias
units and then shortens the new cells' wires with the detailed placement
optimizer (`runs/r25_b0_bias_places.rst`).

## Targets and results

The sign-off figures come from `signoff run` on each database, the others from
the project's own checks (`mk/`). Both steppings are release 1.7 (see above);
B0 of release 1.6 is kept for comparison. `runs/signoff.csv` holds release
1.7's recorded figures.

| Target | Limit | A0, release 1.7 | B0, release 1.7 | B0, release 1.6 |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps uncertainty | slack >= 0 | pass (+0.008 ns) | pass (+0.104 ns) | -0.054 ns, 6 endpoints |
| Hold, every mode and corner | slack >= 0 | pass (+0.081 ns) | pass (+0.081 ns) | pass (+0.081 ns) |
| Slew, capacitance, fanout, port buffers | Liberty limits | pass | pass | pass |
| DRC, LVS, antennas, routing | clean | pass | pass | pass |
| Frozen items, ECO cells | pins, outline, tree; 300 cells | - | pass; 281 cells (sign-off count) | pass; 292 cells (sign-off count) |
| Throughput | 8 cycles a block | 8 | 8 | 8 |
| Latency, last beat to staging write | 12 cycles | 11 | 11 | 11 |
| Clock insertion / skew | 2.7 ns / 0.6 ns | 2.328 / 0.478 ns | 2.334 / 0.479 ns | 2.340 / 0.483 ns |
| Utilization ((cells + SRAMs) / core) | 52% | 51.69% | 51.80% | 51.81% |
| Idle power | 15% of workload | 13.82% | 13.80% | 13.80% |
| SRAM input hold, four sessions | slack >= 0 | +0.081 ns | +0.081 ns | +0.081 ns |
| Configuration leaves | A0: room for ECO-1; B0: its flops on A0's leaves | pass | pass | pass |
| Scan shift, 8 chains | pass | pass | pass | pass |
| Four-state reset, control outputs | no X | pass | pass | pass |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass | pass | pass | pass |
| Static IR drop, power grid | 3% a rail | pass | pass | pass |
| SRAM places and supply wires kept (own check) | unchanged | - | pass | pass |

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

## Building and testing

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout, Python 3, the IHP SG13G2 kit in
`$PDK_ROOT` and the platform files of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | The test command (CI): model self-test, vector regeneration check, `signoff` function checks (lock, design, bench, coverage, mutants, faults), the flow through placement with the floorplan check, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, global and detailed placement into `build/fmc_enc` |
| `make check-floorplan` | The floorplan and scan rules on the placed database |
| `make check-floorplan-selftest` | Each floorplan rule on its bad input in `tests/cases/floorplan` |
| `make gds` | Clock tree, global and detailed routing with up to four repair rounds on the extracted wires (sizing only from the third), up to three closing rounds on the routed database (each extracted in a session of its own), fill and GDS |
| `make views` | Hand-off views in `build/fmc_enc/views`: GDS, netlist, LEF, SPEF and a timing model for each corner, SDC for each mode |
| `make signoff` | A0 from a clean build folder, `signoff run --record` and the own checks, then B0 by `make b0-signoff` |
| `make check-clock`, `check-sram-hold`, `check-config-leaves`, `check-reset-reach` | Own timing checks on the final database (`mk/own_timing.mk`); the last walks the reset tree and fails if a flip-flop's clear is not on it |
| `make check-scan-shift`, `check-idle-power`, `check-four-state` | Own simulations: scan shift through all chains, idle power, four-state reset (`mk/`) |
| `make b0-src`, `b0-function` | Stepping B0's sources: A0's RTL, bench and model with the patches in `eco/` applied to a copy, and its function checks |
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

- B0's setup margin is +0.104 ns and its paths still run through the bias
  unit (about 2 ns) and the three A0 repeaters that carry the winner past
  lane 0's packer to lane 1's (`runs/r25_b0_bias_places.rst`). B0 of release
  1.6, without the placement optimizer, missed by 0.054 ns.
- A0's setup margin is small (+0.008 ns); the closing stage stops at zero
  slack (`runs/r19_closing.rst`).
- Release 1.7 did not build A0 in its own checkout: it took release 1.6's A0
  build folder, whose stages' inputs are unchanged (`runs/r27_release17.rst`).
- Two guards of the ECO script have not been seen to fail on a bad input: the
  hold multiplexer's form check and the stop when the placement optimizer
  moves a start cell.
- The timing models of release 1.3 and earlier count the assumed input
  driver into their arcs (about 20 ps of clock to output at the fast
  corner), so release 1.4's views replace them. The views have been compared
  with and without the driver only; no chip-level timing has been run with
  them.

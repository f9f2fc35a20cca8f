# Tamarisk-FMC encoder

`fmc_enc` is the overdrive frame-memory compressor of a 1080p120 monitor timing
controller. It takes two RGB888 pixels a clock at 137.5 MHz and turns every 8x2
block into one 128-bit code (3:1), chosen per block from DPCM, Haar and
two-colour palette trials by the lowest reconstruction error. It is one flat
block in IHP SG13G2 with eight kit SRAMs: four 256x48 line buffers and four
256x64 staging memories. Stepping A0 is built from the RTL; stepping B0 adds
ECO-1 (palette preference) on the routed A0 database.

![Routed block, stepping A0, release 1.1](runs/rel11/fmc_enc_routed.png)

The block is **not signed off**, in either stepping. Release 1.1 is one
`make signoff` from a clean checkout of commit 2674c96, which built A0, signed
it off, ran the own checks, then made B0 by ECO-1 on that A0 database and
signed it off. A0 gave SIGNOFF OPEN with 29 checks passed: its only miss is
setup (-0.091 ns at 7 of 14,880 endpoints), listed in `signoff/pending`; of the
own checks only idle power misses (15.20% against 15%). B0 gave SIGNOFF FAIL
with 28 passed: setup misses by -1.187 ns at 46 endpoints (pending), and
`electrical` and `drc` failed only because their pending rows had nothing left
to cover; those rows are now removed. B0's idle power is 15.18%. Every miss
stands in `signoff/pending` with its figure and cause (`runs/rel11/`,
`runs/r17_release11.rst`).

## Targets and results

The sign-off figures come from `signoff run` on each database, the others from
the project's own checks (`mk/`). Both steppings are release 1.1 (commit
2674c96, one `make signoff` from a clean checkout); the release 1.0 column is
kept for comparison. `runs/signoff.csv` holds release 1.1's recorded figures.

| Target | Limit | A0, release 1.1 | B0, release 1.1 | A0, release 1.0 |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps uncertainty | slack >= 0 | -0.091 ns, 7 endpoints | -1.187 ns, 46 endpoints | -0.426 ns, 36 endpoints |
| Hold, every mode and corner | slack >= 0 | pass (+0.082 ns) | pass (+0.082 ns) | pass |
| Slew, capacitance, fanout, port buffers | Liberty limits | pass | pass | 2 slew and 3 capacitance pins over |
| DRC, LVS, antennas, routing | clean | pass | pass | pass |
| Frozen items, ECO cells | pins, outline, tree; 300 cells | - | pass; 258 cells (sign-off count) | - |
| Throughput | 8 cycles a block | 8 | 8 | 8 |
| Latency, last beat to staging write | 12 cycles | 11 | 11 | 11 |
| Clock insertion / skew | 2.7 ns / 0.6 ns | 2.417 / 0.537 ns | 2.434 / 0.537 ns | 2.360 / 0.662 ns |
| Utilization ((cells + SRAMs) / core) | 52% | 51.74% | 51.85% | 51.18% |
| Idle power | 15% of workload | 15.20% | 15.18% | 15.66% |
| SRAM input hold, four sessions | slack >= 0 | +0.084 ns | +0.085 ns | +0.030 ns |
| Configuration leaves | A0: room for ECO-1; B0: its flops on A0's leaves | pass | pass | pass |
| Scan shift, 8 chains | pass | pass | pass | pass |
| Four-state reset, control outputs | no X | pass | pass | pass |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass | pass | pass | pass |
| Static IR drop, power grid | 3% a rail | pass | pass | pass |
| SRAM places and supply wires kept (own check) | unchanged | - | pass | - |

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
| `make gds` | Clock tree, global and detailed routing with a repair round on the extracted wires, fill and GDS |
| `make views` | Hand-off views in `build/fmc_enc/views`: GDS, netlist, LEF, SPEF and a timing model for each corner, SDC for each mode |
| `make signoff` | A0 from a clean build folder, `signoff run --record` and the own checks, then B0 by `make b0-signoff` |
| `make check-clock`, `check-sram-hold`, `check-config-leaves` | Own timing checks on the final database (`mk/own_timing.mk`) |
| `make check-scan-shift`, `check-idle-power`, `check-four-state` | Own simulations: scan shift through all chains, idle power, four-state reset (`mk/`) |
| `make b0-src`, `b0-function` | Stepping B0's sources: A0's RTL, bench and model with the patches in `eco/` applied to a copy, and its function checks |
| `make b0-gds`, `b0-signoff` | ECO-1 on A0's final database into `build/fmc_enc_b0` (`mk/eco.mk`), its views, sign-off and own checks |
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

Each miss stands in `signoff/pending` with its figure and cause.

- A0 setup: -0.091 ns at 7 endpoints (release 1.1), from the input unit's
  pointer logic to the staging credits; the repair rounds after routing leave
  it.
- Idle power: 15.20% (A0) and 15.18% (B0) against 15%. The balancing chains
  now use drive-4 stages (r16: 15.45%); the rest of the idle power is the
  ungated tree, the trunk and the leaf gate clones' clock pins.
- B0 setup: -1.187 ns at 46 endpoints. ECO-1 puts the bias subtraction in the
  same cycle as the selector's comparators (about 2.9 ns added), which sizing
  within the 300-cell allowance cannot recover. Moving the subtraction ahead
  of the palette error register would change the write-to-use boundary of the
  specification and is not done.
- `signoff run --release` was not run, since items are pending.

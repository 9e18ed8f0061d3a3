# Douala-IFS

Douala-IFS is the uplink IF stacker of an eight-antenna analog-fronthaul remote unit, implemented in ASAP7. It takes eight complex 281.25 MS/s antenna streams and places each in an odd-stacked 281.25 MHz slot of a 2.25 GHz real IF, which it drives into a 4.5 GS/s DAC as four 12-bit samples per 1.125 GHz clk_f cycle. Each of the eight `lane` partitions adds a pilot tone, cancels the leakage between its slot and its neighbours, and measures that leakage on a loop-back monitor stream. The top, `stacker`, synthesises the IF with an inverse-FFT filter bank, adapts the cancellation taps, and holds eight SRAMs, the DAC gearbox, the AHB-Lite registers and the clock dividers.

![routed stacker](runs/stacker-final.png)

Both levels give SIGNOFF PASS in one `make signoff` from a clean checkout (commit f93d5d6): `lane` with 26 checks and `stacker` with 28 (`runs/signoff-stacker.rst`, `runs/signoff.csv`). The run stopped four times on the top, on a missing make dependency and on the top's ECO, and make was started again in the same checkout after each fix, so it rebuilt only the stages after the fix. Of the project's own checks, the lane's utilisation misses its target (58.64% against 58%), and the top's clock insertion and clk_f skew targets stay open from the third pass (`signoff/pending`). In the release run's `make own-checks`, the four-state simulation and the scan shift through all 18 chains pass on the final netlists, and `make check-targets` fails only on the lane's utilisation (channels, SLVT share, latency and IR drop pass). Flat timing of the release run gives all 24 crossing slacks non-negative (`runs/crossings.rst`) and misses 5 of its 59 clock figures: insertion of clk_h and clk_q at the top registers (460.7 and 447.9 ps against 420) and skew of clk_f (110.9 ps at SS, 102.2 at FF) and clk_h (80.4 ps at SS) at the top registers against 80 ps. The clock-phase simulation passes on the release run's final netlists (6,689 clk_f edges, 1,645 frames, 0 errors). The RTL is frozen, with the outline and the post-freeze changes in `doc/spec.rst`. Release 1.0 is not yet marked: the top's `signoff run --release` and `make handoff` on the release run's checkout had not finished when these results were committed, so there is no `v1.0` tag.

## Targets and results

CANCEL_TAPS is 2. In the flow's count a lane synthesises to 40,911 cells and the top to 74,382, about 402,000 in all; the top's planned count is 134,000, so the size check's bar is 201,000 (`build/*/1_synth_cells.txt`). Figures are from the runs named in the last column.

| target | limit | measured | source |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS, 26 checks, in `make signoff` from a clean checkout (commit f93d5d6), the same figures as the third sign-off (27 checks with the lock, commit 6d22925); `--release` PASS, 28 checks, on that layout (commit 0e05d08) | `runs/signoff-lane.rst` |
| DAC samples per clk_f cycle | 4 | 4 | bench `workload` |
| stall cycles | 0 | 0 | bench `workload` |
| fronthaul latency | at most 16 clk_q | 12 clk_q | bench `workload`, `make check-targets` |
| mutants caught, all / control | 85% / 70% | 27 of 30 / 19 of 20 (stacker), 28 of 30 / 17 of 20 (lane), third-pass sign-off runs | `signoff run`, `runs/signoff-*.rst` |
| RTL coverage, lines / branches | 90% / 90% | 99.1% / 98.1% (stacker), 99.2% / 97.8% (lane) | `signoff run --only coverage`, in CI |
| reset statements with a run | every line | 18 of 18, 20 runs pass | `make reset-bench`, in CI |
| lane setup / hold, func, worst corner | 0 ps | +338 ps (SS) / +5 ps (FF) | `runs/signoff-lane.rst` |
| lane setup / hold, shift, worst corner | 0 ps | +4,390 ps (SS) / +14 ps (FF) | `runs/signoff-lane.rst` |
| lane utilisation | 58% | 58.64% with taps (missed) | `make check-targets`, commit f93d5d6, `signoff/pending` |
| channels between lanes | at most 12 um | 10.37 um, no cells | `make check-targets`, commit f93d5d6 |
| die outline | 9,056 / 119,736 um2 | 51.84 x 174.69 um / 497.72 x 240.57 um (2.07:1) | floorplans, `goals` check |
| synthesised top cells | at most 201,000 (1.5 x 134,000) | 74,382 | `build/stacker/1_synth_cells.txt` |
| top sign-off | SIGNOFF PASS | PASS, 28 checks, in `make signoff` from a clean checkout (commit f93d5d6) | `runs/signoff-stacker.rst` |
| top setup / hold, worst over modes and corners | 0 ps | +32.3 ps / +4.8 ps (sign-off figures `setup_slack_ns`, `hold_slack_ns`) | `runs/signoff.csv`, commit f93d5d6 |
| crossings among clk_f, clk_h, clk_q, flat | all slacks at least 0 | all 24 non-negative | `runs/crossings.rst`, commit f93d5d6 |
| insertion at top flops, clk_f / clk_h / clk_q, SS | 350 / 420 / 420 ps | 190 / 461 / 448 ps (means 164 / 430 / 409), clk_h and clk_q missed | `make flat-timing`, commit f93d5d6 |
| insertion at lane flops, clk_h / clk_q, SS | 700 ps | 548 / 591 ps | `make flat-timing`, commit f93d5d6 |
| skew at top flops, clk_f / clk_h / clk_q, SS | 80 ps | 111 (missed) / 80.4 (missed) / 59 ps; clk_f without its dividers and its 50 DAC port registers | `make flat-timing`, commit f93d5d6 |
| skew across all lanes, clk_h / clk_q, SS | 100 ps | 85 / 58 ps | `make flat-timing`, commit f93d5d6 |
| SLVT share | at most 32% of cells | 4.07% | `make check-targets`, commit f93d5d6 |
| static IR drop, lane + top | at most 3% a rail | 1.235% (VDD), 1.174% (VSS) | `make check-targets`, commit f93d5d6 |
| four-state reset, scan shift, clock phase on the final netlists | pass | pass (commit f93d5d6) | `make four-state scan-shift clock-phase-netlist` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes and the design review (reStructuredText) |
| `rtl/` | SystemVerilog: `lane/`, `top/`, wrappers and memory models in `lib/` |
| `model/` | bit-exact Python reference model and the generator of the bench vectors |
| `tb/`, `tests/` | self-checking testbench, vectors in `tests/cases/`, the clock-phase, four-state and scan-shift simulations, and the tests of the project's own checks |
| `sdc/` | constraints by level and mode |
| `flow/` | ORFS synthesis configurations, the project's own OpenROAD stages and its own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, sign-off record, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and OpenROAD with OpenSTA (`sta`), OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the clock-phase and four-state simulations, the reset testbench with its checker faults (`make reset-bench reset-faults`), the proof that a scan flop ignores D while SE is 1 with its bad inputs (`make formal-scan-select formal-scan-select-cases`), the tests of the project's own checks on their good and bad inputs, the lane's flow through global placement with the floorplan check, and `signoff run --early` on the placed lane and on the synthesised top.

`make signoff` rebuilds both levels from a clean checkout to GDS (synthesis, floorplan, power grid, scan, placement, clock tree, routing, the ECO stage with a second round on the top, fill and GDS), runs `signoff run` on the lane and on the top, and then the project's own checks (`make own-checks`): flat timing across the hierarchy with the crossing report (`make flat-timing`), the insertion, skew, utilisation, channel, SLVT, latency and IR-drop targets (`make check-targets`), the four-state simulation (`make four-state`), the scan shift through every chain of the final netlists (`make scan-shift`) and the clock-phase simulation on the final netlists (`make clock-phase-netlist`). It takes several hours. `make handoff` builds what is missing and collects the GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and constraints of both levels, the crossing report and the integration notes in `build/handoff/`, with a manifest of sizes and hashes. It refuses a crossing report that was not timed on the netlists and SPEF it hands off. `flow/scripts/flat_hold.tcl` lists the flat hold misses that delay at a top-level pin could mend, with the setup at SS there; the ECO stage that would insert that delay is not built, and the third pass needed none (all 24 crossings non-negative).

Other targets: `make cases` regenerates the bench vectors from the model, `make lane-final` and `make stacker-final` run one level to GDS, and `make clock-phase` runs the deliverable-2 simulation on the RTL.

# Douala-IFS

Douala-IFS is the uplink IF stacker of an eight-antenna analog-fronthaul remote unit, implemented in ASAP7. It takes eight complex 281.25 MS/s antenna streams and places each in an odd-stacked 281.25 MHz slot of a 2.25 GHz real IF, which it drives into a 4.5 GS/s DAC as four 12-bit samples per 1.125 GHz clk_f cycle. Each of the eight `lane` partitions adds a pilot tone, cancels the leakage between its slot and its neighbours, and measures that leakage on a loop-back monitor stream. The top, `stacker`, synthesises the IF with an inverse-FFT filter bank, adapts the cancellation taps, and holds eight SRAMs, the DAC gearbox, the AHB-Lite registers and the clock dividers.

![routed stacker](runs/stacker-final.png)

Release 1.0 is commit 37d5643, with the figures of its release run, one `make signoff` from a clean checkout that ended at commit a449733: both levels give SIGNOFF PASS (`lane` with 26 checks, `stacker` with 28), and the four-state simulation, the scan shift through all 18 chains and the clock-phase simulation pass on the final netlists (`runs/signoff-stacker.rst`). Its flat timing passed the 59 figures that the check judged then (crossings, insertion, skew, parasitics and clock definitions), but the check did not judge each session's worst slack, which read -74.9 ps of func setup at SS and -8.0 ps of func hold at FF without the lane's own exceptions. Those paths were not named, so release 1.0 is not shown to meet flat timing. It missed one target of its own, the lane's utilisation (58.64% against 58%). The clone of that run was brought from commit 7767ab5 to a449733 while the run went on, and the top's second ECO round was kept from the pass at commit 82a54a2; the record says so in full.

The work since recovers the lane's area (`runs/lane-area.rst`: 4,946.5 um2 of cells, 56.77% of its core with its taps), gives each bridge request a sequence bit so that a read in the first hclk cycle after a minimum `hresetn` returns its own data (`runs/post-freeze-rtl.rst`), and makes flat timing apply the lane's own exceptions and judge each session's worst setup and hold. The 1.1 release run (commit 0b8667e, `runs/release-1.1.rst`) failed the top's slack and electrical checks. The top's hclk tree is now built by hand and its last ECO step resizes cells and repairs hold on a full extraction. The 1.2 release run, from a clean checkout with every stage's inputs as at commit 77cc2e1 (`runs/release-1.2.rst`), gives SIGNOFF PASS on the lane (26 checks, and 27 with `--release`) and passes the top's slack and electrical checks, but the top fails one check, clocks: 12 clk_h register pins read 117.8 ps of clock slew at TT against 60 ps, behind a leaf buffer whose registers lie on both sides of a RAM. Flat timing of that layout fails 2 of its 71 figures: clk_h insertion at the top flops (426.9 ps against 420 ps, the same leaf) and func hold at FF (-5.0 ps at the port `scan_out[16]`, where the flat session takes the port budget from a mean clock arrival that includes the lanes' registers; the top's own timing reads +63.6 ps). These stand in `signoff/pending`, so release 1.2 is not made and the design is not signed off. The clock-tree stage now splits a leaf group that spans a RAM (commit 821525d), which has been run at that stage only, not routed. The top's rows below give each figure with the run that made it. The RTL is frozen, with the outline and the post-freeze changes in `doc/spec.rst`.

## Targets and results

CANCEL_TAPS is 2. In the flow's count a lane synthesises to 40,911 cells and the top to 74,382, about 402,000 in all; the top's planned count is 134,000, so the size check's bar is 201,000 (`build/*/1_synth_cells.txt`). Figures are from the runs named in the last column.

| target | limit | measured | source |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS, 26 checks (27 with `--release`), in the 1.2 and 1.1 release runs (lane inputs as at 77cc2e1 and 0b8667e), the same layout as after the area recovery (commit f8a9141); PASS, 26 checks, in the 1.0 release run (commit a449733) | `runs/release-1.2.rst`, `runs/lane-area.rst`, `runs/signoff-lane.rst` |
| DAC samples per clk_f cycle | 4 | 4 | bench `workload` |
| stall cycles | 0 | 0 | bench `workload` |
| fronthaul latency | at most 16 clk_q | 12 clk_q | bench `workload`, `make check-targets` |
| mutants caught, all / control | 85% / 70% | 27 of 30 / 19 of 20 (stacker), 28 of 30 / 17 of 20 (lane), third-pass sign-off runs | `signoff run`, `runs/signoff-*.rst` |
| RTL coverage, lines / branches | 90% / 90% | 99.1% / 98.1% (stacker), 99.2% / 97.8% (lane) | `signoff run --only coverage`, in CI |
| flat timing, worst slack of each session | 0 ps | func setup +18.3 ps at SS; func hold -5.0 ps at FF on one endpoint, the port `scan_out[16]` (port budget from the mean over lane and top registers; +63.6 ps in the top's own timing); shift +24.4 / +5.2 ps of hold; 1.2 release run (commit 77cc2e1). -61.1 / -40.9 ps in the 1.1 release run, -74.9 / -8.0 ps in release 1.0, not judged then | `make flat-timing`, `runs/release-1.2.rst` |
| reset statements with a run | every line | 19 of 19, 22 runs pass | `make reset-bench`, in CI |
| lane setup / hold, func, worst corner | 0 ps | +334.2 ps (SS) / +9.0 ps (FF) | `runs/lane-area.rst`, commit f8a9141 |
| lane setup / hold, shift, worst corner | 0 ps | +271.1 ps (SS) / +9.0 ps (FF) | `runs/lane-area.rst`, commit f8a9141 |
| lane utilisation | 58% | 56.77% with taps (4,946.5 um2 of cells and 56.3 um2 of taps on 8,812.4 um2); 56.77% by `make check-targets` in the 1.2 release run (commit 77cc2e1); 58.64% in release 1.0 | `flow/scripts/target_figures.py` on the lane of commit f8a9141 (`runs/lane-area.rst`); `make check-targets` on release 1.0 |
| channels between lanes | at most 12 um | 10.37 um, no cells | `make check-targets`, commit 77cc2e1 |
| die outline | 9,056 / 119,736 um2 | 51.84 x 174.69 um / 497.72 x 240.57 um (2.07:1) | floorplans, `goals` check |
| synthesised top cells | at most 201,000 (1.5 x 134,000) | 74,382 | `build/stacker/1_synth_cells.txt` |
| top sign-off | SIGNOFF PASS | FAIL in the 1.2 release run (commit 77cc2e1), 27 checks pass and clocks fails (clock pin slew at TT); FAIL in the 1.1 release run (commit 0b8667e): slack and electrical; PASS, 28 checks, in the 1.0 release run (commit a449733) | `runs/release-1.2.rst`, `runs/release-1.1.rst`, `runs/signoff-stacker.rst` |
| top setup / hold, worst over modes and corners | 0 ps | +18.3 ps / +5.2 ps in the 1.2 release run (commit 77cc2e1, sign-off figures `setup_slack_ns`, `hold_slack_ns`); -61.1 / -40.9 ps in the 1.1 release run; +33.4 / +2.0 ps in release 1.0 | `runs/release-1.2.rst`, `runs/signoff.csv` |
| crossings among clk_f, clk_h, clk_q, flat | all slacks at least 0 | 1.2 release run: all 24 non-negative, lowest setup clk_q to clk_f at SS +73.4 ps, lowest hold clk_q to clk_h at FF +24.1 ps; release 1.0: all 24 non-negative, lowest +34.9 ps | `make flat-timing`, `runs/release-1.2.rst` |
| insertion at top flops, clk_f / clk_h / clk_q, SS | 350 / 420 / 420 ps | 192.6 / 426.9 (missed) / 412.4 ps, 1.2 release run; 190.5 / 400.8 / 415.1 ps in release 1.0 | `make flat-timing`, commit 77cc2e1 and a449733 |
| insertion at lane flops, clk_h / clk_q, SS | 700 ps | 496.0 / 608.6 ps | `make flat-timing`, commit 77cc2e1 |
| skew at top flops, clk_f / clk_h / clk_q / hclk, SS (FF) | 80 ps | 53.2 (71.0) / 76.4 (65.7) / 34.1 (30.8) / 10.5 (32.2) ps; clk_f without its dividers and its 50 DAC port registers | `make flat-timing`, commit 77cc2e1 |
| skew across all lanes, clk_h / clk_q, SS | 100 ps | 58.1 / 86.5 ps | `make flat-timing`, commit 77cc2e1 |
| SLVT share | at most 32% of cells | 4.14% | `make check-targets`, commit 77cc2e1 |
| static IR drop, lane + top | at most 3% a rail | 1.235% (VDD), 1.174% (VSS) | `make check-targets`, commit 77cc2e1 |
| four-state reset, scan shift, clock phase on the final netlists | pass | pass (1.2 release run, commit 77cc2e1: 18 chains, 3,526 shift cycles; 6,689 clk_f edges) | `make four-state scan-shift clock-phase-netlist` |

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

`make signoff` rebuilds both levels from a clean checkout to GDS (synthesis, floorplan, power grid, scan, placement, clock tree with the lane's smaller cells, routing, the ECO stage with a second round on both levels, a reroute of nets left shorted into a lane and, on the top, a last step on a full extraction of its second round that swaps late cells to SLVT, resizes cells and adds hold buffers, fill and GDS), runs `signoff run` on the lane and on the top, and then the project's own checks (`make own-checks`): flat timing across the hierarchy with the crossing report (`make flat-timing`), which applies the lane's own exceptions through the pins of every lane and judges the worst setup and hold of each session as well as the crossings, insertion and skew, the insertion, skew, utilisation, channel, SLVT, latency and IR-drop targets (`make check-targets`), the four-state simulation (`make four-state`), the scan shift through every chain of the final netlists (`make scan-shift`) and the clock-phase simulation on the final netlists (`make clock-phase-netlist`). It takes several hours. `make handoff` builds what is missing and collects the GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and constraints of both levels, the crossing report and the integration notes in `build/handoff/`, with a manifest of sizes and hashes. It refuses a crossing report that was not timed on the netlists and SPEF it hands off. `flow/scripts/flat_hold.tcl` lists the flat hold misses that delay at a top-level pin could mend, with the setup at SS there; the ECO stage that would insert that delay is not built, and the third pass needed none (all 24 crossings non-negative).

Other targets: `make cases` regenerates the bench vectors from the model, `make flat-lane-pins` prints the hold that the crossings inside each lane lose at the top (the specification's clock budget), `make lane-final` and `make stacker-final` run one level to GDS, and `make clock-phase` runs the deliverable-2 simulation on the RTL.

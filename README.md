# Douala-IFS

Douala-IFS is the uplink IF stacker of an eight-antenna analog-fronthaul remote unit, implemented in ASAP7. It takes eight complex 281.25 MS/s antenna streams and places each in an odd-stacked 281.25 MHz slot of a 2.25 GHz real IF, which it drives into a 4.5 GS/s DAC as four 12-bit samples per 1.125 GHz clk_f cycle. Each of the eight `lane` partitions adds a pilot tone, cancels the leakage between its slot and its neighbours, and measures that leakage on a loop-back monitor stream. The top, `stacker`, synthesises the IF with an inverse-FFT filter bank, adapts the cancellation taps, and holds eight SRAMs, the DAC gearbox, the AHB-Lite registers and the clock dividers.

![routed stacker, release 1.3](runs/release-1.3-stacker.png)

Release 1.3 is the layout of the 1.3 release run (`runs/release-1.3.rst`), built from stage inputs as at commit 3118f55, the lane at eight threads and the top at twelve, and signed off at commit 0ccaefa. Both levels give SIGNOFF PASS: `lane` with 26 checks (27 with `--release`) and `stacker` with 28 (29 with `--release`; setup +16.7 ps at SS, hold +5.2 ps at FF). Flat timing across the hierarchy passes all 71 of its figures, among them the worst setup and hold of every session, with the lane's own exceptions applied through the lane pins and the ports timed against the reference pins of the top's sign-off; the four-state simulation, the scan shift through all 18 chains, the clock-phase simulation on the final netlists and the five target checks pass, and nothing stands in `signoff/pending`. The run was made in a fresh clone with the build folder of the 1.2 release run copied in: a stage runs only when the content of its inputs changes, so the lane and the top through placement are the 1.2 run's, and the top ran again from the clock tree. `make signoff THREADS=12` at commit e9f1d98 in the same clone ran no stage again and gave the same verdicts and figures. `make signoff` from an empty build folder was not run for this release; at another thread count (the default is `THREADS=4`) the router gives a different layout, which has not been signed off.

Release 1.0 (commit 37d5643, run ending at a449733, `runs/signoff-stacker.rst`) gave SIGNOFF PASS on both levels, but its flat timing did not judge each session's worst slack, which read -74.9 ps of func setup at SS and -8.0 ps of func hold at FF without the lane's exceptions, and it missed the lane's utilisation target (58.64% against 58%). The work since recovers the lane's area (`runs/lane-area.rst`), gives each bridge request a sequence bit so that a read in the first hclk cycle after a minimum `hresetn` returns its own data (`runs/post-freeze-rtl.rst`), and makes flat timing apply the lane's own exceptions and judge each session's worst setup and hold. The 1.1 release run (`runs/release-1.1.rst`) failed the top's slack and electrical checks, which the hand-built hclk tree and the resizing and hold repair of the top's last ECO step mend; the 1.2 release run (`runs/release-1.2.rst`) failed the top's clocks check on one clk_h leaf whose registers lay on both sides of a RAM, which the leaf split of the clock-tree stage mends. The RTL is frozen, with the outline and the post-freeze changes in `doc/spec.rst`.

## Targets and results

CANCEL_TAPS is 2. In the flow's count a lane synthesises to 40,911 cells and the top to 74,260, about 402,000 in all; the top's planned count is 134,000, so the size check's bar is 201,000 (`build/*/1_synth_cells.txt`). Figures are from the runs named in the last column.

| target | limit | measured | source |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS, 26 checks (27 with `--release`), in the 1.3 release run (the lane of the 1.2 release run, inputs as at c8cde17), the same layout as after the area recovery (commit f8a9141); PASS, 26 checks, in the 1.0 release run (commit a449733) | `runs/release-1.3.rst`, `runs/lane-area.rst`, `runs/signoff-lane.rst` |
| DAC samples per clk_f cycle | 4 | 4 | bench `workload` |
| stall cycles | 0 | 0 | bench `workload` |
| fronthaul latency | at most 16 clk_q | 12 clk_q | bench `workload`, `make check-targets` |
| mutants caught, all / control | 85% / 70% | 27 of 30 / 19 of 20 (stacker), 28 of 30 / 17 of 20 (lane), 1.3 release run sign-off | `signoff run`, `runs/release-1.3.rst` |
| RTL coverage, lines / branches | 90% / 90% | 99.1% / 98.1% (stacker), 99.2% / 97.8% (lane), 1.3 release run sign-off | `signoff run --only coverage`, in CI |
| flat timing, worst slack of each session | 0 ps | func setup +16.7 ps at SS, hold +5.2 ps at FF; shift setup +4,386.0 ps at SS, hold +5.2 ps at FF; 1.3 release run (commit 0ccaefa). -5.0 ps of func hold at FF in the 1.2 release run, with the port budgets against the mean over lane and top registers; -61.1 / -40.9 ps in the 1.1 release run; -74.9 / -8.0 ps in release 1.0, not judged then | `make flat-timing`, `runs/release-1.3.rst`, `runs/crossings.rst` |
| reset statements with a run | every line | 19 of 19, 22 runs pass | `make reset-bench`, in CI |
| lane setup / hold, func, worst corner | 0 ps | +334.2 ps (SS) / +9.0 ps (FF), lane sign-off in the 1.3 release run, the same as after the area recovery (commit f8a9141) | `runs/release-1.3.rst`, `runs/lane-area.rst` |
| lane setup / hold, shift, worst corner | 0 ps | +271.1 ps (SS, `rst_n` to `mon_tready`) / +9.0 ps (FF), lane sign-off in the 1.3 release run | `runs/release-1.3.rst`, `runs/lane-area.rst` |
| lane utilisation | 58% | 56.77% with taps (4,946.5 um2 of cells and 56.3 um2 of taps on 8,812.4 um2), `make check-targets` in the 1.3 release run; 58.64% in release 1.0 | `flow/scripts/target_figures.py`, `runs/lane-area.rst` |
| channels between lanes | at most 12 um | 10.37 um, no cells | `make check-targets`, 1.3 release run |
| die outline | 9,056 / 119,736 um2 | 51.84 x 174.69 um / 497.72 x 240.57 um (2.07:1) | floorplans, `goals` check |
| synthesised top cells | at most 201,000 (1.5 x 134,000) | 74,260 | `build/stacker/1_synth_cells.txt`, sign-off figure `synth_cells` |
| top sign-off | SIGNOFF PASS | PASS, 28 checks (29 with `--release`), in the 1.3 release run (commit 0ccaefa); FAIL in the 1.2 release run (clocks) and in the 1.1 release run (slack and electrical); PASS, 28 checks, in the 1.0 release run (commit a449733) | `runs/release-1.3.rst`, `runs/release-1.2.rst`, `runs/release-1.1.rst`, `runs/signoff-stacker.rst` |
| top setup / hold, worst over modes and corners | 0 ps | +16.7 ps / +5.2 ps in the 1.3 release run (sign-off figures `setup_slack_ns`, `hold_slack_ns`); +18.3 / +5.2 ps in the 1.2 release run; +33.4 / +2.0 ps in release 1.0 | `runs/release-1.3.rst`, `runs/signoff.csv` |
| crossings among clk_f, clk_h, clk_q, flat | all slacks at least 0 | 1.3 release run: all 24 non-negative, lowest setup clk_f to clk_q at SS +77.2 ps, lowest hold clk_q to clk_h at FF +22.4 ps | `make flat-timing`, `runs/crossings.rst` |
| insertion at top flops, clk_f / clk_h / clk_q, SS | 350 / 420 / 420 ps | 199.1 / 404.7 / 416.4 ps, 1.3 release run; 192.6 / 426.9 (missed) / 412.4 ps in the 1.2 release run | `make flat-timing`, `runs/release-1.3.rst` |
| insertion at lane flops, clk_h / clk_q, SS | 700 ps | 495.6 / 609.4 ps | `make flat-timing`, 1.3 release run |
| skew at top flops, clk_f / clk_h / clk_q / hclk, SS (FF) | 80 ps | 54.8 (73.2) / 60.1 (51.9) / 43.1 (42.2) / 12.0 (20.3) ps; clk_f without its dividers and its 50 DAC port registers | `make flat-timing`, 1.3 release run |
| skew across all lanes, clk_h / clk_q, SS | 100 ps | 60.8 / 88.3 ps | `make flat-timing`, 1.3 release run |
| SLVT share | at most 32% of cells | 4.17% (top alone 22.97%) | `make check-targets`, 1.3 release run |
| static IR drop, lane + top | at most 3% a rail | 1.235% (VDD), 1.174% (VSS) | `make check-targets`, 1.3 release run |
| four-state reset, scan shift, clock phase on the final netlists | pass | pass (1.3 release run: 18 chains, 3,526 shift cycles; 6,689 clk_f edges) | `make four-state scan-shift clock-phase-netlist` |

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

`make signoff` rebuilds both levels from a clean checkout to GDS (synthesis, floorplan, power grid, scan, placement, clock tree with the lane's smaller cells, routing, the ECO stage with a second round on both levels, a reroute of nets left shorted into a lane and, on the top, a last step on a full extraction of its second round that swaps late cells to SLVT, resizes cells and adds hold buffers, fill and GDS), runs `signoff run` on the lane and on the top, and then the project's own checks (`make own-checks`): flat timing across the hierarchy with the crossing report (`make flat-timing`), which applies the lane's own exceptions through the pins of every lane, sets the port budgets against the reference pins that the top's sign-off chose (so it runs after that sign-off) and judges the worst setup and hold of each session as well as the crossings, insertion and skew, the insertion, skew, utilisation, channel, SLVT, latency and IR-drop targets (`make check-targets`), the four-state simulation (`make four-state`), the scan shift through every chain of the final netlists (`make scan-shift`) and the clock-phase simulation on the final netlists (`make clock-phase-netlist`). It takes several hours. `make handoff` builds what is missing and collects the GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and constraints of both levels, the crossing report and the integration notes in `build/handoff/`, with a manifest of sizes and hashes. It refuses a crossing report that was not timed on the netlists and SPEF it hands off. `flow/scripts/flat_hold.tcl` lists the flat hold misses that delay at a top-level pin could mend, with the setup at SS there; the ECO stage that would insert that delay is not built, and the third pass needed none (all 24 crossings non-negative).

Other targets: `make cases` regenerates the bench vectors from the model, `make flat-lane-pins` prints the hold that the crossings inside each lane lose at the top (the specification's clock budget), `make lane-final` and `make stacker-final` run one level to GDS, and `make clock-phase` runs the deliverable-2 simulation on the RTL.

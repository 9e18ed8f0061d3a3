Release 1.2 run
===============

Release 1.2 carries what release 1.1 was to carry (the recovered lane, the bridge's sequence bit and flat timing that judges each session's worst slack with the lane's own exceptions), and two changes to the top's layout stages for the misses of the 1.1 release run (``runs/release-1.1.rst``): hclk is built by hand at the clock-tree stage, and the top's last ECO step resizes cells and repairs hold on the full extraction of the second round. It was built in a fresh clone with an empty ``build/``, the lane at eight threads and the top at twelve.

.. image:: release-1.2-stacker.png
   :alt: the top of the 1.2 release run, routed


How the run went
----------------

Every stage ran once, from inputs whose content is that of commit 77cc2e1:

.. list-table::
   :header-rows: 1

   * - commit
     - command
     - stages
   * - c8cde17
     - ``make`` of the lane's GDS and views, ``THREADS=8``
     - the lane, synthesis to its three views. No lane input changes after it.
   * - b058e3c
     - ``make build/stacker/5_eco_shorts.odb THREADS=12``
     - the top from synthesis through the clock tree (the commit that builds hclk by hand), routing, the first ECO round and the reroute of nets shorted into a lane; and ``make signoff-lane`` beside it
   * - 74ecd8a
     - ``make signoff-stacker THREADS=12``
     - the second round, the last ECO step (the commit that adds resizing and hold repair to it), the final stage and the top's sign-off. That sign-off failed slack and electrical only on their pending rows, which no longer matched a miss, and was stopped.
   * - 77cc2e1
     - ``make signoff-stacker THREADS=12``, ``make -k flat-timing four-state scan-shift clock-phase-netlist THREADS=3``, then ``make check-targets``
     - the top's sign-off with those rows removed, and the project's own checks. These are the steps of ``make signoff`` after the lane's sign-off, which had already run on the same lane.

``signoff run --release`` ran beside them on both levels, each with its own ``--out``.

Lane
----

The lane reproduced the recovered lane to the figure (4,946.5 um2 of cells, setup +271.1 ps and hold +9.0 ps) and gave ``SIGNOFF PASS lane: 26 passed``, and ``--release`` gave ``SIGNOFF PASS lane: 27 passed``.

Top: hclk tree
--------------

In the 1.1 release run the tree builder put the leaf buffers of the AHB slave's write-data registers, which the placer puts beside the ``hwdata`` pins at the west edge, at x = 228 um, 190 um from them, and gave the rest of hclk leaves 36 to 106 um from their sinks. Those registers read 487.6 ps of clock pin slew at FF and hclk skew was 149.5 ps in flat timing. ``flow/scripts/stacker_trunk.tcl`` now builds hclk as it builds clk_f: the sinks are split into regions where two neighbours along x lie more than 80 um apart, the root wire's repeaters end at the centre of the largest region's leaf buffers, and the west region hangs on a branch buffer with BUFx2 added until its registers clock with the others. On the placement of this run (the same as the 1.1 run's)::

    trunk: hclk 143 sinks in 2 regions, root wire in 6 pieces to 344.0 31.0 um, 11 leaf buffers, 1 branches
    trunk: hclk_branch_0 with 8 BUFx2, registers at SS 304.4 ps, FF 189.8 ps (largest region SS 290.2, FF 200.2)
    trunk: hclk_branch_0 with 9 BUFx2, registers at SS 319.8 ps, FF 199.0 ps (largest region SS 290.2, FF 200.2)
    trunk: hclk_branch_0 back to 8 BUFx2

In flat timing of the final layout hclk spans 272.7 to 283.3 ps at SS (skew 10.5 ps) and 32.2 ps of skew at FF, and the second round found no hclk leaf over its slew bound.

Top: routing and ECO rounds
---------------------------

Global routing left 2,318 overflow, and detailed routing went from 23,138 violations to 16. The first ECO round read func setup -102.2 ps and hold -26.8 ps on its extraction; its detailed routing and two reroutes kept 50 shorts of three nets into ``u_lane3`` (``cor_waddr[26]``, ``net8461`` and the lane-pair clock net ``clk_h_lanes_0_1``), which the lane-shorts stage cleared (``cor_waddr[26]`` on a band below the lanes, 0 violations after routing).

The second round read setup +8.7 ps and hold -73.8 ps, upsized one clock leaf (``clk_h_leaf_64``, 119.5 ps of slew at SS), gave each clk_f reset register four BUFx2 and each u_clocks clk_f leaf three, and read setup +11.7 ps and hold -1.0 ps after its repair. Routing of the clk_h and clk_q trunk on M6 and M7 stopped on a pin without access point (``DRT-1231``, ``u_polyphase/_27378_/A``); ``flow/scripts/eco_resume.tcl`` took the saved database in a new session and routed it to 0 violations. This is the first real stop that the resumption has met. The same pin stopped the trial of the last step on the 1.1 run's databases, where the resumption also ended with 0 violations.

Top: last ECO step
------------------

In the 1.1 release run the threshold-voltage step left setup at -61.1 ps in sign-off, on the paths from ``u_clocks/rst_f``: the second round's hold repair had put BUFx2 on that net, timed without the wires they drive (``hold12646``: 30 fF, 116 ps and 244 ps of slew at SS). The step now also resizes cells, and only resizes them, so that every net keeps its extracted wires while it is timed, and then repairs hold to 5 ps at FF. The resized cells and hold buffers are legalised and their nets routed. In this run::

    eco vt: before, setup -142.2 ps, hold 1.3 ps
    eco vt: pass 1, 60 endpoints under 15 ps, 114 cells to SLVT, setup -95.7 ps, hold 1.3 ps
    eco vt: pass 2, 52 endpoints under 15 ps, 1 cells to SLVT, setup -94.7 ps, hold 1.3 ps
    eco vt: after resizing, setup 17.9 ps, hold 1.3 ps
    eco vt: after hold repair, setup 17.9 ps, hold 5.2 ps
    eco vt: 22 nets to route again

Ten cells were resized and six hold buffers added; detailed routing ended with 0 violations. The trial on the 1.1 run's round database, before this run, read -129.7 ps, +19.7 ps after 21 resized cells, and +17.0 ps setup and +3.9 ps hold on a new extraction after routing.

Top: sign-off
-------------

``signoff run signoff/stacker.toml --record`` gave ``SIGNOFF FAIL stacker (not signed off): 27 passed; failed: clocks``. Slack and electrical pass (setup +18.3 ps at SS, hold +5.2 ps at FF in its figures; no clock pin over 320 ps at FF), as do lvs, drc, routing, equiv, crossings and bench. The one failing check::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 117.83 ps (at most 60), u_ifft/odd3[3][11]$_SDFF_PP0_/CLK; 12 of 6404 pins over
            fail slew/shift/TT: 117.83 ps (at most 60), u_ifft/odd3[3][11]$_SDFF_PP0_/CLK; 12 of 6404 pins over

The twelve pins hang on ``clk_h_leaf_64``, a leaf whose group holds registers west of and above ``u_cal1/u_ram`` (x = 184 to 193 um) and registers east of it (x = 210 to 213 um), so that its wire runs round the RAM. The second round's slew rule reads 62 ps at SS against the TT limit and made the leaf a BUFx16f for 119.5 ps, but a larger driver does not mend a long wire. The same leaf gives the flat clk_h insertion miss below. In the first sign-off of this run, stopped for the stale pending rows, clocks had also failed on the same pins; the 1.1 release run's top did not reach that check's verdict before it was recorded.

Commit 821525d splits any leaf group whose box overlaps a RAM at the clock-tree stage (``split_groups`` in ``flow/scripts/stacker_trunk.tcl``). On this run's placement it gives clk_h 133 leaf buffers and 17 branches (123 and 16 before), and the three registers west of the RAM their own leaf, ``clk_h_leaf_71`` at x = 184.2 um. That stage was run alone, in a trial on the placed database; no layout has been routed with it, so the top is not signed off. ``signoff run --release`` on the top, run beside it, failed clocks on the same pins; its other checks had not all ended when this record was written, so its verdict line is not recorded.

Flat timing and the project's own checks
----------------------------------------

``make flat-timing`` on the final netlists and extraction passes 69 of its 71 figures. Every crossing is non-negative: the lowest setup is clk_q to clk_f at SS, +73.4 ps, and the lowest hold clk_q to clk_h at FF, +24.1 ps. The worst slack of each session is func +18.3 / +9.0 ps at SS, +133.4 / -5.0 ps at FF, shift +4,376.4 / +24.4 ps at SS and +4,471.9 / +5.2 ps at FF. The two misses:

.. list-table:: Flat timing misses, 1.2 release run
   :header-rows: 1

   * - figure
     - measured
     - cause
   * - insertion of clk_h at the top flops, SS
     - 426.9 ps against 420 ps
     - the latest registers (``u_ifft/odd3*``, x = 184 to 193 um) share the leaf ``clk_h_leaf_64`` with registers 20 to 30 um east of them, across the RAM ``u_cal1/u_ram``, and its wire runs round the RAM. The leaf groups of the clock-tree stage do not yet avoid spanning a RAM.
   * - func hold at FF
     - -5.0 ps, one endpoint, ``u_adapt3/y_i[2]`` to the port ``scan_out[16]``
     - the flat session takes the port budgets of ``sdc/stacker_func.sdc`` from the mean clk_q arrival over the lane and top registers, whose lanes' part is 90 ps later at FF (348.6 against 258.8 ps). The top's own timing takes them from its own registers (reference ``u_pair3/written[122]``) and reads +63.6 ps of hold on the same path at FF (an OpenROAD session on ``6_final.odb`` and ``6_final.spef``). No register-to-register path fails.

Both stand in ``signoff/pending`` under ``flat-timing``. clk_h skew at the top is 76.4 ps at SS and 65.7 ps at FF (80 ps), clk_q 34.1 and 30.8 ps, clk_f 53.2 and 71.0 ps.

The other own checks passed on the final netlists: ``FOUR STATE PASS``, ``SCAN SHIFT PASS`` (18 chains, 3,526 shift cycles, 0 failing), ``CLOCK PHASE PASS`` (6,689 clk_f edges and 1,645 frames, 0 errors), and ``make check-targets``, 0 of 5 failed: lane utilisation 56.77%, seven channels of at most 10.368 um with no cell, SLVT 4.14% (top alone 22.91%), latency 12 clk_q cycles, IR drop 1.235% on VDD and 1.174% on VSS. ``make handoff`` was not run, since the top is not signed off.

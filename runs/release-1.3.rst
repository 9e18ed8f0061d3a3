Release 1.3 run
===============

Release 1.3 is the layout of release 1.2 with two changes for the misses of the 1.2 release run (``runs/release-1.2.rst``): the clock-tree stage splits a leaf group whose box overlaps a RAM (commit 821525d), and flat timing sets the port budgets against the reference pins that the top's own sign-off chose (commit 9e642fa), which changes no layout. It was built in a fresh clone of commit fb1e5a4, brought to 3118f55 before any stage ran, with the build folder of the 1.2 release run copied in. A stage runs when the content of its inputs changes, so the lane and the top through placement were kept from the 1.2 run and the top ran again from the clock tree on, the lane at eight threads (1.2 run) and the top at twelve.

.. image:: release-1.3-stacker.png
   :alt: the top of the 1.3 release run, routed


How the run went
----------------

.. list-table::
   :header-rows: 1

   * - commit
     - command
     - stages
   * - 3118f55
     - ``make build/stacker/6_final.odb build/stacker/6_final.gds build/lane/6_final.gds build/lane/lane_TT.lib build/lane/lane_FF.lib THREADS=12``
     - the top from the clock tree (the leaf split of commit 821525d) through routing, the first ECO round, the reroute of nets shorted into a lane, the second round, the last ECO step, the final stage and the GDS. Every other stage was up to date: the lane as built in the 1.2 run from inputs as at c8cde17, the top's synthesis to placement from inputs as at 77cc2e1, unchanged since. An earlier start of the same command, at fb1e5a4, began to extract the lane's first ECO again, because that rule compared the date of ``flow/scripts/extract.tcl`` instead of its content; it was stopped at once, the two files it had written were put back from the 1.2 run, and commit 3118f55 makes extraction and the layout picture follow their scripts through the stage stamps.
   * - 3118f55
     - ``make signoff-lane THREADS=3`` and ``signoff run signoff/lane.toml --release -j 3 --out build/signoff/lane.release``
     - the lane's sign-off, beside the top's layout
   * - 0ccaefa
     - ``make signoff-stacker THREADS=12``, ``signoff run signoff/stacker.toml --release -j 3 --out build/signoff/stacker.release`` beside it, then ``make -k own-checks THREADS=3``
     - the top's sign-off and the project's own checks, the steps of ``make signoff`` after the lane's sign-off. A first start at 9e642fa was stopped before its verdict: the pending row of the clocks check that the 1.2 run had failed was still in ``signoff/pending``, and commit 0ccaefa removes it.
   * - 0ccaefa
     - ``make handoff THREADS=3``
     - the top's three timing views and LEF, then the hand-off folder
   * - e9f1d98
     - ``make signoff THREADS=12``, in the same clone with the records landed
     - no stage ran again; ``SIGNOFF PASS lane: 26 passed``, ``SIGNOFF PASS stacker: 28 passed``, flat timing PASS with 71 figures, check-targets 0 of 5 failed, FOUR STATE PASS, SCAN SHIFT PASS and CLOCK PHASE PASS, with the same sign-off figures (``runs/signoff.csv`` unchanged)

Lane
----

The lane is the layout of the 1.2 release run. It gave ``SIGNOFF PASS lane: 26 passed`` (func setup +334.2 ps at SS and hold +9.0 ps at FF; the sign-off figure ``setup_slack_ns``, +271.1 ps, is shift mode's ``rst_n`` to ``mon_tready``), and ``--release`` gave ``SIGNOFF PASS lane: 27 passed``.

Top: clock tree and routing
---------------------------

On the same placement as the 1.2 run the clock-tree stage gave::

    trunk: clk_h 2847 sinks, 133 leaf buffers, 0 gates, 17 branches, ...
    trunk: clk_q 2120 sinks, 100 leaf buffers, 4 gates, 20 branches, ...
    trunk: hclk 143 sinks in 2 regions, root wire in 6 pieces to 344.0 31.0 um, 11 leaf buffers, 1 branches

against 123 and 92 leaf buffers for clk_h and clk_q in the 1.2 run. Global routing left 2,670 overflow (2,318 in the 1.2 run), and detailed routing went from 22,951 violations to 20.

Top: ECO rounds
---------------

The first round read func setup -105.3 ps and hold -27.6 ps on its extraction, gave 17 long wires a BUFx4 and 82 hold buffers, and routed 420 nets. Its detailed routing stopped on a pin without access point (``DRT-1231``, ``u_pair0/g_cal_bus[0].u_cal_bus/bus[14]/SE``), and ``flow/scripts/eco_resume.tcl`` routed the saved database in a new session; its two reroutes kept three nets shorted into ``u_lane3`` (``cfg_rdata[130]``, ``net8517``, ``cor_wdata[294]``). The lane-shorts stage routed two of them on a band below the lanes and ended with 0 violations.

The second round read setup +25.8 ps and hold -63.6 ps and upsized no clock leaf (0 of 258; the 1.2 run upsized ``clk_h_leaf_64`` for 119.5 ps of slew at SS). It gave ``u_clocks/rst_f`` four BUFx2, ``rst_n_sync`` five and each u_clocks clk_f leaf three, and read setup +22.7 ps and hold -12.7 ps after its repair. The clk_h and clk_q trunk (65 nets) routed on M6 and M7 to 0 violations without a stop.

The last step read setup -207.0 ps and hold -3.3 ps on the full extraction of the second round, swapped 179 cells to SLVT (-113.5 ps), resized 21 cells (+15.8 ps) and added 10 hold buffers (hold +5.2 ps). Its 42 nets routed from 200 violations to 0.

Top: sign-off
-------------

``signoff run signoff/stacker.toml --record`` gave ``SIGNOFF PASS stacker: 28 passed`` (not applicable: lock, frozen, antenna, rebuilt, faults, record). Setup is +16.7 ps at SS, on the DAC port (``dac_data[45]``), and hold +5.2 ps at FF; 79.03 mW in the workload at SS; static drop 1.130% on VDD and 1.067% on VSS at ``u_corr2/u_ram``. The clocks check that failed in the 1.2 run passes: the worst clock pin slew at TT is 37.6 ps (``u_adapt2/acc_i[5]``, limit 60 ps, 117.8 ps in the 1.2 run), and the DAC port registers' skew at FF is 33.2 ps against 44.4 ps. ``signoff run --release`` on the top, beside it, gave ``SIGNOFF PASS stacker: 29 passed``.

Flat timing and the project's own checks
----------------------------------------

``make flat-timing`` on the final netlists and extraction passes all 71 of its figures (``runs/crossings.rst``). The worst slack of each session is func +16.7 / +22.0 ps at SS and +130.7 / +5.2 ps at FF, shift +4,386.0 / +22.0 ps at SS and +4,473.6 / +5.2 ps at FF. The ports are timed against the reference pins of the top's sign-off, for example ``u_adapt2/y_q[2]`` for clk_q and ``u_ahb/hrdata[18]`` for hclk at FF. Every crossing is non-negative: the lowest setup is clk_f to clk_q at SS, +77.2 ps, and the lowest hold clk_q to clk_h at FF, +22.4 ps.

.. list-table:: Clock targets, flat timing, functional mode
   :header-rows: 1

   * - figure
     - 1.3 run
     - 1.2 run
     - target
   * - insertion at the top flops, clk_f / clk_h / clk_q, SS
     - 199.1 / 404.7 / 416.4 ps
     - 192.6 / 426.9 / 412.4 ps
     - 350 / 420 / 420 ps
   * - insertion at the lane flops, clk_h / clk_q, SS
     - 495.6 / 609.4 ps
     - 496.0 / 608.6 ps
     - 700 ps
   * - skew at the top flops, clk_f / clk_h / clk_q / hclk, SS
     - 54.8 / 60.1 / 43.1 / 12.0 ps
     - 53.2 / 76.4 / 34.1 / 10.5 ps
     - 80 ps
   * - skew at the top flops, clk_f / clk_h / clk_q / hclk, FF
     - 73.2 / 51.9 / 42.2 / 20.3 ps
     - 71.0 / 65.7 / 30.8 / 32.2 ps
     - 80 ps
   * - skew across all lanes, clk_h / clk_q, SS
     - 60.8 / 88.3 ps
     - 58.1 / 86.5 ps
     - 100 ps

The other own checks passed on the final netlists: ``FOUR STATE PASS``, ``SCAN SHIFT PASS`` (18 chains, 3,526 shift cycles, 0 failing), ``CLOCK PHASE PASS`` (6,689 clk_f edges and 1,645 frames, 0 errors), and ``make check-targets``, 0 of 5 failed: lane utilisation 56.77%, seven channels of at most 10.368 um with no cell, SLVT 4.17% (top alone 22.97%), latency 12 clk_q cycles, IR drop 1.235% on VDD and 1.174% on VSS.

``make handoff`` wrote the top's three timing views and LEF and collected 20 files in ``build/handoff/`` with their sizes and hashes (``doc/integration.rst`` lists the sizes).

Lane sign-off
=============

Area recovery
-------------

The lane was rebuilt from its 1.0 placement with smaller cells after the clock tree, hold repaired to 5 ps outside the crossings and a second ECO round on a full extraction (commit f8a9141). ``signoff run signoff/lane.toml --record`` ended ``SIGNOFF PASS lane: 26 passed``, at 4,946.5 um2 of cells (56.77% with the taps), setup +271.1 ps and hold +9.0 ps worst over modes and corners. Two earlier runs of the same rebuild failed the clock slew at TT at one register of ``u_regs`` (62.3 and 67.5 ps against 60). The run, its figures and the attempts are in ``runs/lane-area.rst``.

Third sign-off, crossing margin for flat timing
-----------------------------------------------

Flat timing of the second top pass (``runs/crossings.rst``) found two lane-internal crossings negative at FF: clk_q to clk_h hold -16.6 ps in ``u_lane5`` (``toggle_q`` to ``toggle_h``, +57 ps in the lane alone) and clk_h to clk_q hold -5.7 ps in ``u_lane6`` (``out_sat[1]`` to ``sat_count[2]``, +23 ps alone). Against the lane alone that is 30 to 36 ps lost, with the SDC's 45 ps of crossing uncertainty in both: the 5% derates on about 250 ps of top clock tree that clk_h and clk_q do not share, before the mismatch of the lane's two pins (up to 38 ps in that layout, which the third top pass removes, ``runs/signoff-stacker.rst``). The ECO stage (``flow/scripts/eco.tcl``) now repairs the lane's crossings with 95 ps of hold uncertainty in its func session, so that they stand about 55 ps above the SDC's allowance.

Three rounds were run from the same routed lane:

.. list-table::
   :header-rows: 1

   * - round
     - change
     - result of ``signoff run signoff/lane.toml --record``
   * - 1
     - crossing margin: 18 hold buffers on 12 endpoints
     - FAIL, electrical: 9 to 25 scan-enable pins at 326 to 346 ps against 320 ps, after the new buffers were routed; repair_design splits nets that have no parasitics until they are routed
   * - 2
     - ``repair_design -slew_margin 20 -cap_margin 10`` in the ECO at both levels
     - FAIL, slack: hold -7.1 ps at FF, ``mon_tvalid`` to ``u_mon/underflows[5]``, 12 ps below the ECO session's own figure
   * - 3
     - func hold repaired to 20 ps in the lane (721 hold buffers)
     - SIGNOFF PASS, 27 checks

``signoff run signoff/lane.toml -j 4 --record`` at commit 6d22925 ended::

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack (ns), third sign-off
   :header-rows: 1

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - +0.338 / +0.034
     - +0.735 / +0.025
     - +0.745 / +0.005
   * - shift
     - +4.390 / +0.034
     - +4.648 / +0.025
     - +4.662 / +0.014

``signoff run signoff/lane.toml --release -j 6`` on the same layout at commit 0e05d08 ended ``SIGNOFF PASS lane: 28 passed``, its record check comparing 18 figures with ``runs/signoff.csv``.

The crossings between clk_h and clk_q now have at least +72 ps of hold at FF in the lane alone, under the SDC's 45 ps of uncertainty. The cost is area: 5,111 um2 of cells against 5,056 um2, which moves the lane's utilisation further from its 58% target (``signoff/pending``).


Second sign-off, shift-mode D checks disabled
---------------------------------------------

The first sign-off below passed with 1,557 shift-mode hold buffers on the bus inputs, which put the lane at 59.3% of its core. Those paths end on scan flops' D pins, which scan_en at 1 deselects, and the kit's Liberty gives each scan flop one hold check on D without a condition. ``sdc/lane_shift.sdc`` now disables the CLK to D checks of the scan flops in shift mode, with the proof in ``tests/formal/scan_flop_select`` (``make formal-scan-select``, 12 cells, and four bad inputs that fail). ``signoff run --only constrained,exceptions,sdc`` passed the change on the old layout first. The ECO stage was then run again from the routed lane, now with incremental global routing on the stored guides: the shift session added 2 buffers and rerouted 4 nets, and the func session 42, in 8 minutes of detailed routing at eight threads.

``make signoff-lane`` at commit 24c767d ended::

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack (ns), second sign-off
   :header-rows: 1

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - +0.336 / +0.031
     - +0.736 / +0.020
     - +0.746 / +0.009
   * - shift
     - +0.396 / +0.031
     - +0.556 / +0.020
     - +0.647 / +0.009

Cell area fell from 5,169 to 5,056 um2, and the utilisation of ``make check-targets`` from 59.3% to 58.01% (5,112 um2 with taps on 8,812 um2), 1 um2 over the 58% target. Two further attempts at that last um2 failed and are listed in ``signoff/pending``: ``repair_timing -recover_power`` stops with signal 11 inside RecoverPower on the routed lane, and removing hold buffers that have slack to spare (``remove_buffers``, one at a time while 60 ps of hold remained) put setup at -1.5 ns on the nets it left unannotated after two removals, so it was taken out again. The shift-mode hold of +9 ps at FF is now the func figure, since the worst hold path is the same in both modes.

Release run
~~~~~~~~~~~

``signoff run signoff/lane.toml --release`` on the same lane (commit 70052f0, nothing open for the lane) ended::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the record check passing all 18 figures against ``runs/signoff.csv``. The top has no release run, since it is not signed off.

First sign-off
--------------


``make signoff-lane`` (``signoff run signoff/lane.toml --record``) on the lane after the third ECO round, with the lane's final database, GDS and netlist from ``make lane-final``. It took 16 minutes at four threads and ended::

    SIGNOFF PASS lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Worst slack of each mode and corner, in ns, as the command reports it:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - worst hold path
   * - func
     - SS
     - +0.337
     - +0.030
     - ``u_regs/refs[10][8]`` to ``u_correlator/ref_cos[0][7]`` (SI)
   * - func
     - TT
     - +0.736
     - +0.019
     - same
   * - func
     - FF
     - +0.746
     - +0.011
     - ``u_pilot/ahead_sin[7]`` to ``u_regs/refs[6][14]`` (SI)
   * - shift
     - SS
     - +3.466
     - +0.030
     - ``u_regs/refs[10][8]`` to ``u_correlator/ref_cos[0][7]`` (SI)
   * - shift
     - TT
     - +4.141
     - +0.019
     - same
   * - shift
     - FF
     - +4.511
     - +0.006
     - ``nbr_lo_in[7]`` to ``u_canceller/exchange[0][39]``

Figures: 40,911 cells in synthesis, cell area 5,169 um2 on a core of 8,812 um2 (58.7%), 206,800 um of signal wire, 3.37 mW in the workload. The DRC deck ran on 36 of the die's 108 windows, and 9,448 markers lie in 15 rules that stock blocks break too, which the command does not judge.

Three runs led here. The first failed on structure, crossings, slack, clocks and record, the second on shift-mode hold only (``runs/lane-route.rst``). The third ECO round closed that hold with 1,557 buffers on the bus inputs, which took cell area from 5,066 to 5,169 um2, so the lane's utilisation is now 58.7%, or 59.3% with the tap cells as ``make check-targets`` counts them, against the 58% target. That miss is listed in ``signoff/pending``.

Release run
-----------

``make signoff`` from a clean checkout (commit f93d5d6) rebuilt the lane from synthesis and ran ``signoff run signoff/lane.toml --record``, which ended ``SIGNOFF PASS lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record``. The lock check is not applicable outside the project's own folder. Its record left ``runs/signoff.csv`` unchanged: the rebuilt lane has the figures of the third sign-off (setup +217.5 ps and hold +5.1 ps, worst over modes and corners, 5,111 um2 of cells).

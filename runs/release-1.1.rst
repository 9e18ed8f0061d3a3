Release 1.1 run
===============

Release 1.1 carries the recovered lane (``runs/lane-area.rst``), the bridge's sequence bit (``runs/post-freeze-rtl.rst``, Bridge acknowledge after hresetn) and flat timing that judges each session's worst slack with the lane's own exceptions applied. It was built in a fresh clone with an empty ``build/`` at eight threads.

.. image:: release-1.1-stacker.png
   :alt: the top of the 1.1 release run, routed


How the run went
----------------

make was started three times in the one clone, and each stage ran once, from inputs whose content is that of commit 0b8667e:

.. list-table::
   :header-rows: 1

   * - commit
     - command
     - stages
   * - 547be99
     - ``make -j2 THREADS=8`` of the lane's GDS and views
     - the lane, synthesis to its three views. Its inputs are those of 0b8667e, which changes only the top's RTL and stages after it.
   * - 1d76e01, then e39a02c
     - ``make -j2 signoff THREADS=8``
     - the lane's sign-off and the top from synthesis through its first ECO round. The clone took the flat-timing commit while the top was routing, since no layout stage reads those files. make was stopped as the round ended, for the stage below.
   * - a13e5ad, then 0b8667e
     - ``make -j2 signoff THREADS=8``
     - the top's reroute of nets shorted into a lane, its second round, threshold-voltage step and final stage, both sign-offs and the project's own checks. A first start at a13e5ad, and a second make started by a watcher script at the same moment, were stopped within a minute, before any stage ended. The lane's sign-off ran again, since it always runs.

The lane reproduced the recovered lane to the figure (3,856 cells swapped to a smaller twin, 4,946.5 um2 of cells, setup +271.1 ps and hold +9.0 ps) and gave ``SIGNOFF PASS lane: 26 passed`` each time, and ``signoff run signoff/lane.toml --release`` gave ``SIGNOFF PASS lane: 27 passed``, the record compared. The lock check is not applicable outside the project's own folder.

Top: lane shorts after routing
------------------------------

Global routing left 2,842 overflow to the detailed router (2,042 in release 1.0), which went from 23,155 violations to 20 and kept them through its last iterations::

    violation type: Short
        srcs: inst:u_lane3 net:net8473
        bbox = (192.3250, 67.3280) - (197.8670, 67.3600) on Layer M6

All 20 were shorts of three nets into the obstruction of ``u_lane3`` at its west edge, 6 to 7 um inside the lane: ``net8473`` (``cfg_wdata[22]`` to lanes 0 to 4), ``net8993`` (``tap_data[7]`` to lanes 2 and 3) and ``cfg_rdata[130]`` (lane 3's ``cfg_rdata[2]`` to the bridge). Their guides ran through the lane on M2 to M4, for example ``net8993`` on M4 from x = 182.4 to 200.6 um at y = 65 um, where the lane starts at x = 191.8 and y = 60.5 um. The top's global route is allowed to end with overflow, and where the strip below the lanes is full it took the blocked cells of the lane. The first ECO round's detailed routing and its two reroutes of the three nets kept the shorts (20, 36 and 52 violations).

The new stage ``flow/scripts/eco_lane_shorts.tcl`` takes the first round's database, removes the wires of the nets that its report names with a lane, and routes them globally on their own. A trial on the routed database showed that this cleared ``net8473`` and ``net8993``, while the own route of ``cfg_rdata[130]`` still crossed the lane. A net whose guides still enter a lane beyond its pin row now gets guides of its own instead: a band on M2 to M7 between its outermost pins that ends at the lanes' south edge, and a box on each pin. In the run the stage gave ``cfg_rdata[130]`` the band, and detailed routing ended with no violation::

    lane shorts: 3 nets shorted into a lane: net8473 {cfg_rdata\[130\]} net8993
    lane shorts: cfg_rdata\[130\] routed on a band below the lanes
    [INFO DRT-0199]   Number of violations = 0.
    lane shorts: 0 nets still shorted into a lane after routing:

The stage took 22 minutes of detailed routing. The resumption after a stop on pins without access point (``flow/scripts/eco_resume.tcl``) was not needed in this run, so it has not run on a real stop.

Top: second round, threshold-voltage step and sign-off
------------------------------------------------------

The first round read func setup -113.2 ps and hold -6.5 ps on its extraction and left +28.1 ps of setup in its session (82 slew buffers, 13 hold buffers, 45 cells resized). The second round gave each clk_f reset register four BUFx2 and each of the two u_clocks clk_f leaves three, as in release 1.0, upsized 13 clock leaf buffers whose sinks read over 62 ps of slew at SS, 12 of them hclk leaves (up to 368.6 ps), and read setup +14.6 ps and hold +5.3 ps after its repair. It then routed the clk_h and clk_q trunk again on M6 and M7, and its detailed routing ended with no violation. The threshold-voltage step, on a full extraction of the round, read::

    eco vt: before, setup -129.7 ps, hold -40.9 ps
    eco vt: pass 1, 100 endpoints under 15 ps, 165 cells to SLVT, setup -107.0 ps, hold -40.9 ps

``signoff run signoff/stacker.toml --record`` on the final layout failed two checks, and every other check that had ended when this record was written passed (lvs, equiv, crossings, routing and bench among them). Its drc had not ended then, so the run's verdict line is not recorded::

    FAIL  electrical   7 of 13 items passed
    FAIL  slack        38 of 45 items passed

.. list-table:: Failing items of the top's sign-off, 1.1 release run
   :header-rows: 1

   * - check
     - worst
     - where
     - cause
   * - slack, func setup at SS
     - -61.1 ps, 10 endpoints
     - ``u_clocks/rst_f`` to ``u_gearbox/dac_data[16]``, ``lane_rst_n[0]`` and ``u_bridge/ram_wdata``
     - the four BUFx2 on the clock of ``rst_f`` launch it 75 ps later. The round repaired these paths before the clk_h and clk_q trunk was routed again, and read +14.6 ps then.
   * - slack, func hold at FF
     - -40.9 ps, 5 hclk endpoints, and -3.5 ps on ``u_clocks/div_q`` to ``u_clocks/misaligned``
     - ``u_ahb/req_wdata`` from ``hwdata`` and along the scan chain
     - the hclk registers clock late behind their far leaf buffers (next row)
   * - electrical, clock pin slew
     - 487.6 ps at FF against 320 ps, 19 pins
     - ``u_ahb/req_wdata`` clock pins
     - the hclk leaf buffers ``clkbuf_4_0__f_hclk_root`` and ``clkbuf_4_1__f_hclk_root`` stand at x = 228 to 230 um and their sinks at x = 34 to 35 um. The round made them BUFx24 and did not move them.

Flat timing of the same netlists and extraction (``make flat-timing``, with the lane's exceptions applied) reads the same paths: func setup -61.1 ps at SS (29 endpoints, all from ``u_clocks/rst_f``), func hold -40.9 ps at FF (17 endpoints, all hclk registers of ``u_ahb``). Its crossing figures are all non-negative except clk_f to clk_q setup at SS, -44.9 ps (``u_clocks/rst_f`` to ``lane_rst_n[0]``), and the lowest crossing hold at FF is +19.3 ps, clk_q to clk_h inside lane 4 (``u_canceller/toggle_q`` to ``toggle_h``), against +34.9 ps in release 1.0. No lane path is among the failing endpoints.

The misses stand in ``signoff/pending`` (``stacker:slack``, ``stacker:electrical``, ``flat-timing``). They were found after six hours of the session, so no repair was tried on this layout. The repairs they point to are a round that mends the ``rst_f`` paths after the trunk is routed again, on its extraction, and hclk leaf buffers placed at their sinks. ``signoff run --release`` on the top was started beside the recorded run and fails the same checks. ``make scan-shift`` and ``make clock-phase-netlist`` on the final netlists passed (``SCAN SHIFT PASS``, 18 chains, 3,526 shift cycles; ``CLOCK PHASE PASS``, 6,689 clk_f edges and 1,645 frames, 0 errors). Because the top's sign-off failed, make stopped before ``make own-checks``: ``make check-targets`` and ``make handoff`` were not run on this layout, and release 1.1 is not made.

Lane area recovery
==================

The lane's core is sized for 58% utilisation with its tap cells (``doc/spec.rst``, Floorplan). The routed lane of release 1.0 (commit a449733) stood at 5,111.0 um2 of cells, 58.64% with the taps. Its placed, routed database before the ECO stage held 5,040.2 um2 (57.83%), and the ECO stage added the rest: 721 hold buffers, because every func path was repaired to 20 ps of hold and the clk_h/clk_q crossings under 95 ps of hold uncertainty, and 42 buffers of the scan-enable and test-mode trees (39 of them BUFx24, 17.1 um2).

Changes
-------

Three changes take the lane under its target. None touches the RTL, the outline, the pins or the channels.

- Crossing margin. The 95 ps of hold uncertainty on the clk_h/clk_q crossings is derived again from flat timing of the 1.0 release layout (``make flat-lane-pins``, the specification's Clock budget). The hold that a crossing inside a lane loses at the top is the late arrival of its capture pin less the early arrival of its launch pin, less the common pessimism at the clk_f mux. It came to at most 43.1 ps at FF (clk_q to clk_h in ``u_lane4``) and 60.6 ps at SS (clk_h to clk_q in ``u_lane3``, where those paths have over 140 ps of hold). The margin stays at 95 ps (45 ps of the SDC, the FF figure and 7 ps for a rebuilt top) and is set in ``flow/scripts/lane_crossing_margin.tcl``. It applies only to the crossings, which is where it stood before. The neighbour inputs need no more than the 130 ps that the lane's SDC gives them: the late clk_q pin of a lane less the early pin of its neighbour is at most 56.0 ps at FF (``u_lane4`` into ``u_lane3``).
- Hold margin. The ECO stage repairs the rest of the lane's hold to 5 ps, as the top does, in place of 20 ps. A second round on a full extraction of the first (``flow/scripts/lane_round.tcl``) repairs what still fails, and mends clock leaves whose sinks read over 62 ps of slew at SS.
- Smaller cells where setup has room. After its clock tree, logic gates whose every path keeps at least 700 ps of setup at SS and 30 ps of hold take the next smaller cell of the same function and threshold voltage, most slack first, until 120 um2 is recovered (``flow/scripts/lane_downsize.tcl``). The step swapped 3,856 of 11,603 candidates, mostly NAND2x1 to NAND2xp5, NOR2x1 to NOR2xp33, XNOR2x2 to XNOR2xp5 and XOR2x2 to XOR2xp5. Global routing then read the worst setup at 315.9 ps and hold at 9.4 ps (315.2 and 11.5 ps in 1.0), and its repair added 30 buffers on 11 nets for slew and one hold buffer.

Run
---

The lane was rebuilt from its placed database of the 1.0 release run with ``make lane-final lane-abstract THREADS=8`` (the clock tree onwards) and signed off with ``signoff run signoff/lane.toml --record``, which ended ``SIGNOFF PASS lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record`` (the lock check is not applicable outside the project's folder, and the record check renews ``runs/signoff.csv``). The ECO stage's func session read the crossings at -31.2 ps under the 95 ps margin and inserted 16 hold buffers, and 96 buffers on 26 nets in the scan-enable and test-mode repair (26 more nets than in 1.0, where weaker gates now drive long wires); the shift session inserted 3. The second round read -16.6 ps on the full extraction (crossings under the margin) and inserted 2 hold buffers, and gave two registers of ``u_regs``, 80 um from the other 16 of their clock leaf, a BUFx6f of their own.

.. list-table:: The lane before and after, sign-off figures (SIGNOFF PASS on both)
   :header-rows: 1

   * - figure
     - release 1.0 (commit a449733)
     - recovered (commit f8a9141)
   * - cells (sign-off count)
     - 42,457
     - 41,842
   * - hold buffers in the layout (all stages)
     - 2,507 (182.8 um2)
     - 1,819 (132.6 um2)
   * - hold buffers of the ECO stages
     - 722
     - 21
   * - cells swapped to a smaller twin
     - 0
     - 3,856 (3,838 in the layout)
   * - cell area (um2)
     - 5,111.0
     - 4,946.5
   * - utilisation with taps (``make check-targets``)
     - 58.64%
     - 56.77%
   * - func setup / hold at SS (ps)
     - +337.7 / +33.9
     - +334.2 / +29.6
   * - func setup / hold at TT (ps)
     - +734.8 / +25.4
     - +737.2 / +19.2
   * - func setup / hold at FF (ps)
     - +745.1 / +5.1
     - +747.0 / +9.0
   * - shift setup / hold at SS (ps)
     - +217.5 / +33.9
     - +271.1 / +29.6
   * - shift setup / hold at TT (ps)
     - +440.3 / +25.4
     - +472.9 / +19.2
   * - shift setup / hold at FF (ps)
     - +564.6 / +14.4
     - +586.6 / +9.0
   * - power in the workload at TT (mW)
     - 3.39
     - 3.30
   * - signal wire (um)
     - 203,380
     - 202,894
   * - flat crossing hold at FF, clk_h to clk_q / clk_q to clk_h (ps)
     - +35.3 / +34.9
     - +30.2 / +19.3 (1.1 release run, commit 0b8667e, inside lanes 3 and 4)

Attempts that failed
--------------------

- Hold margin alone. With the crossing margin as derived and hold repaired to 5 ps, but no smaller cells, the ECO stage's func session ended at 5,059.8 um2, 58.06% with the taps (19 hold buffers, and the same 42 buffers in the scan-enable trees).
- ``repair_timing -recover_power 100`` at global route of the 1.0 lane. It ran for over 600 iterations without a crash and left the area unchanged (+0.0%), since it swaps only among the cells that the flow allows, and the flow bars the weaker cells (``*xp*``). It was stopped.
- Smaller cells at global route, inside the routing stage. The swaps, made on the database, left the resizer's parasitics stale, and the next ``repair_design`` stopped with EST-0104 (inconsistent parasitics state). The step now runs at the end of the clock-tree stage, and the routing stage's repairs see its result.
- First run. The lane built without any slew rule in its second round failed sign-off on the clock slew at TT alone: 62.3 ps (against 60) at ``u_regs/refs[8][17]``, whose leaf buffer ``clkbuf_leaf_36_u_regs/bank_clk`` had been made a BUFx16f by the first round's rule by span.
- Clock leaf by size. The second round first gave the leaf over the slew limit (``clkbuf_leaf_36_u_regs/bank_clk``) the next larger buffer, a BUFx24. Sign-off then read 67.5 ps at TT at its far register, against 62.3 ps behind the BUFx16f, since the 80 um wire sets that slew. Far sinks now get a buffer of their own.

Top on the recovered lane
-------------------------

The top's second ECO round no longer names its objects (``flow/scripts/eco_round.tcl``). It finds the clk_f registers on the tready outputs through those ports, the clk_f leaves that clock more than 40 ps before the mean by their registers' arrivals, and the clock leaves over 62 ps of slew at SS by their sinks, and it adds BUFx2 one at a time, measuring after each. It reads the first round's extraction with the 316 nets that bear an instance's name renamed, since the parasitics reader takes a node of such a net for a pin of that instance: those nets, every clock leaf and trunk net of the top among them, had read no wire at all, which put the clk_f mean about 50 ps early in this session (146.9 ps at SS now, against 147 ps in sign-off). The threshold-voltage step reads its extraction through the same procedure (commit 9cef949). The first ECO round still reads its own without it, so its measured clk_f mean (92.4 ps at SS on the recovered lane) stands about 50 ps early, which the second round then corrects.

On the first round's database of the 1.0 release run, the round found ``u_clocks/rst_f`` and ``u_clocks/u_rst_sync/rst_n_sync`` and gave each four BUFx2 (1.0: three and four), gave ``clk_f_leaf_0`` and ``clk_f_leaf_1`` three each, and upsized ``clk_h_leaf_39`` alone. Its func session ended at +13.8 ps of setup and +5.8 ps of hold, and the threshold-voltage step after it read -113.9 ps before its 184 swaps and -59.4 ps after them (``u_bridge/state[2]``), figures of that step's own reading with the clock wires lost, since sign-off passed the slack check (45 of 45 items) and the clock check (16 of 16). Reading the same extraction with those nets kept whole, the step reads -33.3 ps before its swaps and +27.0 ps after 112. That sign-off was stopped after 24 checks had passed, with none failed, to free the machine; drc and the checks after it were not run.

The top was then rebuilt from synthesis on the recovered lane (``make stacker-final THREADS=8``). Its synthesis, placement, clock tree and routing read the views of the first lane run (below, under the attempts), and its ECO stages those of the signed-off lane, since the lane's second round was changed while the top's routing ran; the leaf buffer that changed clocks only lane-internal registers. Routing ended with 2,112 overflow left to the detailed router and no violation. The detailed routing of the first ECO round stopped at DRT-1231 on the SE pin of ``u_polyphase/acc[7][23]``, a scan flop that the session had not moved; the routing is now tried again after the nets of such a cell lose their wires (``flow/scripts/eco_edits.tcl``, commit 62566d6). The second try went past that point, but as a detailed route of the whole top rather than of the touched nets: 23,084 violations after its first iteration (2,684 in the 1.0 run's ECO), 3,532 after its second, and 615 left at its end. The reroute of the 308 nets that those violations name started again at 2,363 violations. The run was stopped there, before the second round, and the top has no sign-off on the recovered lane.

Open items
----------

- The top is not signed off on the recovered lane, and flat timing, ``make check-targets`` and the other own checks have not been run on that pair; the flat crossing holds in the table above are not timed. The release run of 1.1 (one ``make signoff`` from a clean checkout, then ``--release`` on both levels and ``make handoff``) is still to be made.
- A detailed route stopped by DRT-1231 and tried again in the same session routes the whole top and did not converge (615 violations). A new session for the second try, or a placement change that frees the pin, was not tried.
- The first ECO round reads its extraction with the nets that bear an instance's name unwired (see above).
- Hold cells chosen for delay per um2 were not tried: the ECO stages now add 21 hold buffers, and the 1,798 of the clock-tree and routing stages are unchanged.


Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. Each finding below was worked through a concrete failing case, and the plan was fixed before the RTL was written. A second set of cases, read from the plan and the requirements, was taken in later. The last column names the test or run that covers each finding. Runs of the testbench are named by their ``+test`` argument in ``tb/stacker_tb.sv``, and all of them pass on the current RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Top-to-lane buses under a multicycle of setup 2 and hold 1 are held for hold at the launch edge. At FF the lane clock is about 120 ps later than the top's, so some 860 bus bits would need 2,000 to 2,600 hold cells.
     - serious
     - Setup 2 and hold 2, justified by buses held two clk_q cycles either side of their load strobe, with lane capture flops enabled only by the strobe.
     - Bus stability assertions in ``rtl/lane/lane.sv``, active in every bench run. Hold at FF in the flat timing run, with the hold-buffer count, comes with the routed hierarchy.
   * - R2
     - A correlator window that starts at the injector's dwell boundary sees the previous pilot for the first D samples, which is the lower neighbour's current tone under a (t + k) schedule. With a 256-sample dwell the LMS settles near -25 dB.
     - serious
     - Loop-delay register D, windows and references delayed by D with 16 guard samples, and the schedule (3t + k) mod 16.
     - ``model/test_model.py`` (closed loop with delay), bench run ``adapt``.
   * - R3
     - Each tone's correlation carries the delay phase 2 pi f D / fs, which jumps about 208 degrees between dwells at D = 13, so the phase loop has no reference and a tone-summed LMS keeps 5% of its gradient.
     - serious
     - References are the injected pilots delayed by D, 16 per-tone reference values per lane, and each word is normalised by the own word of its tone.
     - ``model/test_model.py`` (per-tone phase in the loop-back), bench run ``adapt``.
   * - R4
     - Band-edge image taps had no pilot reference, and on a symmetric tone grid a mirrored tone equals another pilot in 2 of 16 dwells, biasing the image tap by about -18 dB.
     - serious
     - Image taps correlate with the conjugate own pilot, and the tones lie a quarter spacing off the grid.
     - ``model/test_model.py`` (all dwells and slots), bench run ``adapt`` (lanes 0 and 7).
   * - R5
     - ``rst_n`` stops clk_q, so an AHB access waiting on the bridge never completes and hangs the SoC bus. After release the stale write lands on the cleared configuration with OKAY.
     - serious
     - The slave watches the synchronised datapath reset and ends a pending access with ERROR. The clk_q side ignores a request that was high when its reset ended. Reset gates every RAM enable.
     - Bench run ``reset_datapath`` (``rst_n`` in every cycle of a bridge write and read, accesses 0 to 5 hclk cycles after the datapath reset ends).
   * - R6
     - ``hresetn`` alone cleared the request, address and data, and the clk_q synchroniser still caught the request pulse and wrote zero to address 0. A toggle handshake misfires even when idle.
     - serious
     - Four-phase handshake, payload registers without reset loaded at the start of a request, ``hresetn`` clears only the request flag.
     - Bench run ``reset_ahb`` (``hresetn`` in every cycle of a bridge write and read, configuration written once or not at all).
   * - R7
     - Synchronous resets do not reach registers behind a closed clock gate, so taps and settings stay unknown and ``dac_data`` is X in a four-state simulation.
     - serious
     - The clock-gate wrapper ORs its domain's reset into the enable.
     - Four-state Icarus simulation from power-up (``make four-state``): every flop starts at X, both resets at their minimum length, and ``dac_frame``, ``ant_tready``, ``mon_tready``, ``hreadyout``, ``hresp`` and ``dac_data`` are known in every clk_f cycle for 5 us. It passes, and fails when the divider's reset is removed. Icarus reads a copy of ``rtl/lane/lane.sv`` without its four concurrent assertions, which it cannot parse.
   * - R8
     - A 16-cycle reset cannot clear the RAMs, so the first sweep reads words never written.
     - serious
     - RAM contents are not reset. Correlation words carry written flags, and the loader runs only after ``CAL_INDEX`` or ``CAL_RELOAD`` is written.
     - Bench runs ``reset_both`` (random start state, two seeds) and ``ram``. Gate-level runs from random RAM contents come with the first full pass.
   * - R9
     - The insertion chain missed 420 ps at the top flops, since an asynchronous-clear divider flop, root cell and test mux take 105 to 140 ps and the spine leaf buffers had no line.
     - serious
     - Synchronous-reset divider flops on the first branch of the root, SLVT divider, root and mux, a 400 ps budget at top flops.
     - Flat timing run with insertion and skew per domain (``make flat-timing``). Run on the first routed pass: 622 ps (clk_h) and 729 ps (clk_q) at the top registers at SS, so the budget is still missed and listed in ``signoff/pending``.
   * - R10
     - The DAC port fails with an LVT scan flop, 286 ps against 284 ps.
     - serious
     - SLVT DAC and sync flops and buffers within 20 um of their pins, 231 ps with OCV.
     - signoff timing at SS and FF, DAC port budget items: met at every corner on the routed top (``runs/signoff-stacker.rst``); the DAC registers' port skew of 54 ps against 44 ps fails the clocks check.
   * - R11
     - A clk_q to clk_h crossing inside a lane closed with ideal clocks fails hold flat, since the two clocks share nothing after the divider (about 280 ps at SS).
     - serious
     - A hold uncertainty of 45 ps between clk_q and clk_h in the lane's constraints, and clk_h and clk_q built as a matched pair.
     - ``sdc/lane_func.sdc``, flat timing and the crossing report (``runs/crossings.rst``). The lane alone meets hold at every corner; flat, the worst clk_h to clk_q hold inside a lane is -40 ps at FF, listed as open.
   * - R12
     - Neighbour nets join flops of two lanes up to 100 ps apart, and the top cannot buffer them in a blocked channel.
     - minor
     - The lane's minimum input delay on ``nbr_lo_in`` and ``nbr_hi_in`` covers 100 ps plus OCV.
     - ``sdc/lane_func.sdc``; the lane meets hold at its neighbour inputs alone at FF. The flat run reports the worst path of each crossing only, so the neighbour nets' own flat slack has not been read out.
   * - R13
     - A 64-bit correlation word read as two 32-bit transfers can tear between dwells.
     - minor
     - The I read moves the whole word in one port cycle and the slave holds the Q half.
     - Bench run ``ram`` (words read I then Q across eight dumps).
   * - R14
     - The calibration RAM has no write mask, so a loader read between the read and the write of a 32-bit update sends the old coefficient.
     - minor
     - The pair controller does the read, merge and write and holds the loader off.
     - Bench runs ``calibration`` and ``ram``.
   * - R15
     - The gearbox leaves reset before the synthesis bank has run, so stale samples reach the DAC.
     - minor
     - Gearbox sample registers are held at zero until the datapath reset ends.
     - Every bench run checks that blocks before the first compared one are zero. ``tests/clock_phase``.
   * - R16
     - An asynchronous divider clear makes a runt pulse on clk_h and clk_q.
     - minor
     - Synchronous divider reset from the clk_f reset path.
     - Bench run ``reset_datapath`` (frame spacing), ``tests/clock_phase``.
   * - R17
     - The top's unit estimates add to 17,600 and leave out about 3,000 RAM input hold buffers.
     - minor
     - Estimates corrected, and the first synthesis decides the planned size.
     - First synthesis cell count by level, in ``runs/``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Tones 0 to 2 and 14 and 15 lie outside the ±100 MHz antenna band, where the prototype's response changes little between neighbours. Summing all 16 tones moves a neighbour tap by about 1/16 towards a wrong value, adding neighbour signal at about -24 dB inside the band. A flat leakage coefficient in the bench hides it.
     - serious
     - The tap adaptation sums only tones 3 to 13, and the loop-back model uses the prototype's real response for the leakage.
     - ``model/test_model.py``, bench run ``adapt``.
   * - S2
     - The reset synchroniser's output, cleared asynchronously, drives the divider's synchronous reset. If it changes inside a clk_f edge's window the clk_q flop can switch late and put a runt pulse on every lane and RAM.
     - serious
     - Two clk_f flops without asynchronous clear follow the synchroniser, and the second drives the divider reset, the stretcher and the RAM-enable gating.
     - Bench run ``reset_datapath`` (``rst_n`` of 3 ns at twelve points across the clk_q cycle, frame spacing checked), ``tests/clock_phase``.
   * - S3
     - An image-tap word of tone m lies at -f but was normalised by the own word at +f. With a half-sample residual delay the quotient turns by 2 pi (m - 7.75) / 16 over the tones and sums to zero, so the tap never adapts.
     - serious
     - An image-tap word of tone m is normalised by the own word of tone 15 - m.
     - ``model/test_model.py`` (fractional loop delay), bench run ``adapt``.
   * - S4
     - An AHB write in the first cycle after ``hresetn`` ends was lost with OKAY, since a release synchroniser still held the slave in reset.
     - serious
     - ``hresetn`` is released synchronously to hclk and used directly as the slave's synchronous reset.
     - Bench run ``reset_ahb`` (write in the first hclk cycle after ``hresetn``).
   * - S5
     - The effect of ``dac_sync`` was not defined. Realigning running dividers cuts a clk_q cycle to 1.78 ns, while only recording it leaves the converter's frame misaligned.
     - serious
     - ``dac_sync`` sets the divider phase only during the stretched datapath reset, by lengthening a low phase, and restarts the stretch. Afterwards it only sets a sticky misalignment flag.
     - Bench run ``sync`` (realignment at all four phases during the reset, pulses in mid-traffic).

Clock distribution review
-------------------------

The top's hand-built clock distribution (the specification's Clock budget) was reviewed against the targets and against the lane's own constraints before it is routed. The figures are those of the clock-tree stage on the placement estimate at SS and FF, with the earlier trunk's clock-tree and routed figures for the growth that routing adds. The earlier trunk had the same root, quarter, pair and tap stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - clk_q reaches the top registers behind the gate copies at 409.1 ps (``u_adapt2/norm_shift[1]``), 24 ps over the stage budget of 385 ps, so 10.9 ps is left for routing against 420 ps, not 35 ps. The earlier trunk grew by 46 to 82 ps at the quarters and 58 to 121 ps at the taps between the clock-tree stage and routing (clk_h tap 5 from 387.5 to 508.5 ps, clk_q tap 5 from 413.7 to 507.2 ps). A third of that growth puts clk_q at about 430 ps. clk_h, at 375.7 ps, has 44 ps left.
     - serious
     - Replace the gate copies by one gate for each engine in a branch buffer's place, with ordinary leaf buffers below it, which keeps the five stages and removes the slower gate stage. Time the clock-tree stage with global-route parasitics and add a routing row to the budget from the measured growth.
     - Flat timing, insertion per domain (``make flat-timing``), and ``signoff/pending`` top-insertion.
   * - T2
     - Skew has no routing allowance. At the clock-tree stage clk_q spreads 52.3 ps over the top registers (356.8 to 409.1 ps), clk_h 40.8 ps over the lanes' registers (446 to 487 ps in the budget table, 47 ps on the lane views), and the clk_q lane pins 19.8 ps (346.3 to 366.1 ps) against their 20 ps. Routing spread the earlier taps unevenly, from 1.5 to 64.2 ps for clk_h and from 9.8 to 43.5 ps for clk_q. The same spread gives 52.3 + 33.7 = 86 ps for clk_q at the top against 80 ps, and 40.8 + 62.7 = 103.5 ps for clk_h across the lanes against 100 ps.
     - serious
     - Take the gate copies out of the latest slot (T1) and the RAMs off the odd taps (T4), then balance the taps on global-route parasitics. The budget gives the pins and each lane tree a share that leaves a measured routing term.
     - Flat timing, skew per domain, and ``signoff/pending`` top-skew.
   * - T3
     - The dividers hang on the clk_f mux output at 32.4 ps (18.9 ps at FF), while the other clk_f registers clock at 86.9 to 131.7 ps (51.5 to 91.7 ps at FF). The flat timing counts every register, dividers included, so clk_f skew at the top is 131.7 - 32.4 = 99.3 ps at SS against 80 ps. Without the dividers it is 44.8 ps. The divider outputs are held against buffering, so their data paths to ``quarter`` and ``dac_frame`` (DAC leaves at 51.5 to 70.4 ps at FF) need 33 to 52 ps plus 8 ps of hold delay behind their first gate.
     - serious
     - State in the specification that the divider flops are clock sources outside the skew, as the sign-off tool treats them, and leave them out of the flat timing's skew with that reason. Moving them onto a clk_f leaf would add about 60 ps to clk_h and clk_q, which T1 cannot take.
     - Flat timing, skew clk_f top.
   * - T4
     - clk_q reaches the lane pins 8.5 to 43.1 ps after clk_h at SS (lane 1 40.3 ps, lane 7 43.1 ps) and 1.3 to 21.6 ps at FF, not about 20 ps. The divider path gives 13.6 ps (153.4 against 139.8 ps) and the RAM clock pins, which all hang on the odd clk_q taps, another 16 to 19 ps (tap 1 stage 45.6 ps against 29.8 ps on tap 0). A clk_h to clk_q hold path in lane 7 sees the offset plus 5% of both unshared paths from the clk_f mux, 43.1 + 0.05 x (290.9 + 334.0) = 74 ps at SS against the lane's 45 ps, and 21.6 + 0.05 x (188.6 + 210.2) = 41.5 ps at FF, which leaves 3.5 ps for routing. The earlier flat run failed this crossing in lane 1 by 40.1 ps at FF with a 39.6 ps offset.
     - serious
     - Hang the RAM clock pins on a buffer of their own that the pair drives, and load the clk_h divider output as the clk_q one is loaded, so that the two clocks reach every lane within 5 ps. The 45 ps hold uncertainty is then derived from the routed offset.
     - Crossing report, clk_h to clk_q hold at SS and FF (``runs/crossings.rst``), and flat timing.
   * - T5
     - The DAC port budget leaves out the inverter that every scan flop output needs, since the SDFH has only QN. ``dac_frame`` takes 98.9 ps of clock, 67.8 ps from the flop to QN, 34.7 ps in ``u_clocks/_068_`` and 48.7 ps in its port buffer, 252.3 ps against the 231 ps budget and 284.2 ps available, a slack of 31.9 ps before routing. The clock budget gives the DAC registers 85 ps where the DAC port section gives 115 ps. The DAC registers now lie within 14.5 ps of the clk_f mean at SS and 15.4 ps at FF (86.9 to 103.8 ps, mean 101.4 ps), inside the 44.4 ps that the clocks check allows.
     - minor
     - Store the DAC bits inverted, so that QN drives the port buffer directly, and give the budget one figure for the DAC insertion.
     - Sign-off timing at SS and FF, DAC port items, and flat timing.
   * - T6
     - The budget table does not hold its own figures. clk_q exceeds the tap row (366 ps against 360 ps) and the register row (409 ps against 385 ps). The lane rows use 124 to 148 ps (clk_h) and 203 to 240 ps (clk_q) for the lane trees, while the lane views in use give 97 to 127 ps and 169 to 217 ps at SS, so every lane figure is off by 25 to 35 ps. On the table's own figures the clk_q lane registers at 606 ps leave 94 ps to 700 ps, which the earlier clk_q tap growth of up to 94 ps uses up, and on the lane views they are at 583 ps.
     - minor
     - Rewrite the table from one run, with the lane views' figures and a routing row, and give the lane offset as measured (on the lane views, lane registers clock 43 to 130 ps after the top registers for clk_h and 107 to 226 ps for clk_q at SS).
     - Open.
   * - T7
     - Each tap-adaptation gate is copied 12 times (44 new gate cells over 1,068 registers), which neither the synthesised netlist nor the RTL has. Equivalence must prove each register's clock through a different gate cell, and the rtl check already fails on 465 of these registers for a reason not yet known. The copies' enable timing is not at risk, because the copies clock at the branch output, about one leaf stage before the registers that drive their enables.
     - minor
     - Diagnose the rtl mismatch on the present netlist before the copies are added, or use the single gate of T1, which adds no cell.
     - The equiv and rtl checks of ``signoff run``.

What was done with each finding before the top was built (trial 3 of ``runs/clock-distribution.rst``):

- T1: the gate copies were kept, since the plan puts the gates at the leaves, but take at most 16 registers each, and the RAMs left the taps. clk_q now reaches the gated registers at up to 383 ps at the clock-tree stage (37 ps left to 420 ps).
- T2: no routing term could be measured before routing. The routed and flat figures are recorded against the targets.
- T3: the flat timing leaves the two divider flops out of clk_f's insertion and skew, with the reason in ``flow/scripts/flat_timing.tcl``.
- T4: the RAM clocks hang on buffers of their own at the tap level, and both divider inverters are INVx3. clk_q reaches the taps within 1 to 12 ps of clk_h at the clock-tree stage.
- T5: the budget now counts the QN inverter. Storing the DAC bits inverted was not done, since it is an RTL change without a failing report.
- T6: the table was rewritten from one run of the top. The lane trees are still quoted from the lane's own extracted parasitics, not from its Liberty view.
- T7: open until the equiv and rtl checks of the new top have run. The rtl check's earlier failure was diagnosed as register recoding in synthesis, not the gates.

Interface check after freeze
----------------------------

The interface specification was read against the RTL of the frozen design, port by port, register by register and for every place where requests meet, with a few short Icarus simulations of the divider stop, ``dac_sync`` around ``rst_n``, the ``SYNC_STATUS`` clear and the bridge across the end of its reset. Those simulations were not kept as tests. The interface specification and the specification were corrected where their text was stale. Two findings concern the RTL and stay open, since neither has a failing test at the ports.

.. list-table::
   :header-rows: 1

   * - id
     - finding
     - severity
     - status
   * - I1
     - The bridge's guard against a request left over from before a reset cannot act, because its request synchroniser is reset together with the bridge. A request still high when ``rst_q`` ends was taken and performed in simulation. The ports cannot reach this today, since the AHB slave withdraws its request within about three hclk cycles of seeing the reset, so the specification now states the slave's withdrawal as the rule.
     - minor
     - Open. No RTL change after freeze without a failing test at the ports.
   * - I2
     - A write that clears ``SYNC_STATUS`` acts one clk_q edge after the bridge performs it, so a misaligned ``dac_sync`` pulse that sets the flag in the four clk_f edges before the clear is lost.
     - minor
     - Open. The interface specification gives the outcome.

Post-freeze RTL changes
=======================

The first sign-off run of the top (``runs/signoff-stacker.rst``), the flat timing of the same layout and the reset testbench found the RTL faults below in ``rtl/top``. Their changes touch neither the lane, the outline nor the latency of 12 clk_q cycles.

RAM enables
-----------

Every RAM enable was gated by ``dp_reset``, the OR of the clk_f reset synchroniser's output, ``rst_f`` and ``rst_q``. Both clk_f terms made each enable a clk_f to clk_q crossing. At SS the clk_q tree reaches the RAMs about 300 ps after the clk_f tree reaches ``u_clocks``, so hold needs a long path while setup has one clk_f period. Hold repair buffered the shared net, and the flat timing then read::

    clk_f to clk_q  setup SS  u_clocks/rst_f$_SDFFE_PP1P_/QN                  to u_cal0/u_ram/ce_in    -7.8
    clk_f to clk_q  hold FF   u_clocks/u_rst_sync/rst_n_sync$_DFF_PN0_/QN    to u_corr2/u_ram/ren_in  -135.1

The enables are now gated by ``ram_hold``, the OR of ``rst_q`` and a clk_q reset synchroniser (``u_clocks/u_rst_sync_q``, the ``reset_sync`` wrapper on clk_q, cleared by ``rst_n``). ``rst_q`` alone would not do. The dividers stop before ``rst_f`` is set, so ``rst_q`` sees a reset only at the first clk_q edge after the clocks restart, and an access that was under way when ``rst_n`` fell would complete at that edge, inside the datapath reset. The synchroniser covers that edge, and also the clk_q edge that can still occur at the first two clk_f edges after ``rst_n`` falls, before the clocks stop. Every enable path now starts at a clk_q register. The only other path into the enables starts at the ``rst_n`` port and falls under its existing exception in ``sdc/stacker_func.sdc``.

Stream ready outputs
--------------------

``ant_tready`` and ``mon_tready`` were the lanes' own tready outputs, which are ``rst_n`` passed through the lane, gated by ``~dp_reset``. The worst path ran from ``rst_q`` through its fanout tree and across the lane::

    Startpoint: u_clocks/rst_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_q)
    Endpoint: ant_tready[0] (output port clocked by clk_q)
         1.2362 ^ _19_/Y (CKINVDCx5p33_ASAP7_75t_SL)
         2.1667 ^ u_lane0/ant_tready (lane)
         2.6921 ^ ant_tready[0] (out)
         2.5345   data required time
        -0.1576   slack (VIOLATED)

The clk_f terms met their 3.5 ns bound (``u_clocks/rst_f`` to ``mon_tready[7]``, +233 ps), so the miss was the clk_q path alone, with 0.62 ns in the reset tree after the flop and 0.93 ns through the lane. Each lane now has a clk_q flop of its own, ``lane_rst_n[k]``, which loads ``~rst_f`` at the same edges as ``rst_q`` and drives ``ant_tready[k]`` and ``mon_tready[k]`` through an AND with ``stream_hold`` (the synchroniser's output and ``rst_f``, without ``rst_q``). The flop equals the lane's ``rst_n`` at every clk_q edge, so the lane takes a sample at every edge that ends a cycle with tready high, and no transfer is lost or taken twice. ``stream_hold`` pulls tready low as soon as ``rst_n`` falls and keeps it low until the first clk_q edge after the restart, before which the flops still hold their values from before the reset. The lanes' own tready outputs are left unread.

The eight flops have the same input, so synthesis would merge them. The ``always_ff`` of each carries ``(* keep *)``, which the slang reader puts on the cell. In a test with ``read_slang``, ``synth``, ``dfflibmap`` and ``opt -full -purge``, eight copies with the attribute on the process stayed eight kit flops, while the attribute on the declaration left one.

Lane resets
-----------

The lanes' ``rst_n`` was one net, ``~rst_q``, from ``u_clocks`` at the clk_f pin to all eight lanes. In the flat timing of the first routed pass its path into the lanes' clk_h reset registers was the worst clk_q to clk_h setup::

    clk_q to clk_h  setup SS  u_clocks/rst_q$_DFF_P_/QN  to u_lane0/u_canceller/reset_h$_DFF_P_/D  -105.9

The per-lane flops of the tready fix already equal ``~rst_q`` at every clk_q edge, so they now drive the lanes' ``rst_n`` too and are named ``lane_rst_n[k]``. A lane's reset then starts at a flop that can stand beside its pins, and ``rst_q`` drives only the top's own clk_q registers.

Divider stop
------------

The reset testbench (``reset_tb``, runs ``release_phase:1`` and ``:2`` and random runs that reset at state 11) failed its ``stop_pulse`` check::

    [1091.552 ns] check stop_pulse: clk_q high for 1 clk_f cycles, expected 2, 3 clk_f edges after rst_n fell

The divider reset forced the next state to 00 from every state, so a reset that came at 11 ended that clk_q high phase after one clk_f cycle. The reset now takes the branch of an aligning sync pulse: ``div_h`` is forced low and ``div_q`` keeps its value only from 11, so the divider goes 11, 01, 00 and only low phases grow. The clocks then stop one clk_f edge later in that case, and the checker's bound moved from the third to the fourth clk_f edge after ``rst_n`` falls, with the specification. A four-state simulation still reaches a known state, in two edges.

Inverse FFT stage 2
-------------------

Stage 2 of ``u_ifft`` selected its operands from the stage 1 sums and differences with ``second_half[2]``, which also selected the outputs of the stage. The flop drove about 300 loads through two buffer trees ahead of two adders::

    Startpoint: u_ifft/second_half[2]$_SDFF_PP0_
    Endpoint: u_ifft/w_r[18]$_SDFF_PP0_
         0.7167 v u_ifft/second_half[2]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
         1.3922 ^ u_ifft/wire2528/Y (BUFx16f_ASAP7_75t_R)
         2.3394   data arrival time
         2.2847   data required time
        -0.0546   slack (VIOLATED)

Fourteen endpoints on ``w_r`` and ``z_r`` failed, the worst by 55 ps. The operands are now selected for the next cycle's phase and loaded into the stage 1 registers (``even1`` and ``odd1`` in place of ``sum1`` and ``diff1``), with ``second_half[1]`` as the select. That copy of the phase flop had no load before. The stage 2 adders now start at a register, and ``second_half[2]`` selects only the outputs of the stage (74 mux bits). The stage 1 registers keep their count (8 x 17 bits), the four sums and four differences are shared between the two selections, and the latency is unchanged.

Checks
------

The checks were run on the working tree at four threads. The bench, coverage and mutants come from ``signoff run signoff/stacker.toml -j 4 --only design,bench,coverage,mutants``, and the figures before the change from the first sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - before (committed RTL)
     - after
   * - sign-off checks design, bench, coverage and mutants
     - all pass
     - all pass (SIGNOFF PARTIAL, 4 passed)
   * - bench, 12 runs
     - all BENCH PASS, 4 samples per cycle, latency 12, 0 stalls
     - the same
   * - line and branch coverage
     - 99.143% (1388 of 1400), 98.102% (672 of 685)
     - 99.147% (1394 of 1406), 98.094% (669 of 682)
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - ``tests/four_state/run.sh``
     - pass, 5,632 clk_f cycles, 0 errors
     - the same
   * - ``tests/clock_phase/run.sh``
     - pass, 6,689 clk_f edges, 1,645 frames
     - the same

The mutant draw follows the RTL, so the two draws differ. The new survivor is ``u_clocks.u_rst_sync_q.rst_n_sync`` never reset, which makes ``ram_hold`` equal to ``rst_q``. Its only effect is an interrupted RAM access completing at the first clk_q edge after the restart, which the bench cannot see from the ports. A short simulation of the whole top with 60 ``rst_n`` pulses at random times, outside the repository, compared ``ram_hold`` with ``dp_reset`` and each ``lane_rst_n`` with the lanes' ``rst_n`` at every clk_q edge. It passed (2,438 edges, 1,059 inside the datapath reset, 80 of those before ``rst_q`` was set). It failed with 80 errors when ``ram_hold`` was ``rst_q`` alone and with 109 when ``lane_rst_n`` was loaded from ``rst_q``. With ``lane_rst_n`` loaded from ``rst_q``, the bench failed in all 12 runs (``dac mismatch``), and with the stage 1 select inverted it failed in 11 of them.

Not checked
-----------

- Timing. Synthesis, the flow and the timing checks were not run on the new RTL, so none of the three slacks above has an after figure. ``lane_rst_n[k]`` loads ``rst_f`` like ``rst_q``, so it adds eight clk_f to clk_q endpoints. They can be placed anywhere between ``u_clocks`` and the north pins, since the output budget leaves about 1.9 ns from the flop to the pin. The flat crossing report will show them.
- Crossings. ``u_clocks.u_rst_sync_q`` is a second chain that ``rst_n`` reaches, and the reset entry in ``signoff/stacker.toml`` names only ``u_clocks.u_rst_sync``. The entry's ``to`` list needs ``u_clocks.u_rst_sync_q.rst_n_sync`` and ``u_clocks.u_rst_sync_q.sync_stage1``.
- The two synchroniser flops have asynchronous clears, so they stay off the scan chains like those of ``u_rst_sync``.
- Other reset paths are unchanged. ``dp_reset`` still holds the bridge, and its clk_f terms read down to -50 ps of hold at FF there (``u_bridge/cmd_addr[12]``, ``u_bridge/state``). ``rst_f`` to ``rst_h`` read -29 ps of hold at FF, and ``rst_q`` into the lanes' clk_h reset registers read -106 ps of setup at SS in the flat timing.

Bridge acknowledge after hresetn
--------------------------------

A datapath read in the first hclk cycle after a two-edge ``hresetn`` could return the data of the read that ``hresetn`` had cut. The reset testbench's run ``bridge_stale`` puts ``hresetn`` at its minimum length in every hclk cycle of a bridge read and write of three kinds (a top register, a lane register and a calibration word), at 40 phases of hclk against clk_q, and reads lane 3 ``PILOT_AMP`` (0x1234) in the first hclk cycle after it. On the RTL before the change, seed 1 failed 43 of its 3,680 trials, among them::

    read of 0x0110 (ADAPT_MU = 9), hresetn at hclk cycle 3, address phase 3.415 ns after a clk_q rise
    check own_data: read of 0x1304 answered OKAY with 00000009, expected 00001234

The clk_q side answers from its synchronised copy of the request, which still showed the cut request, so it acknowledged it for about one clk_q cycle after the slave had cleared the request. The slave had already raised the request of the next read, since its synchronised acknowledge still read low, and took the late acknowledge as its own. Each failing window was about 0.65 ns of hclk phase wide. Each request now carries a sequence bit, kept through ``hresetn``, and the clk_q side acknowledges on the wire of that bit, so the slave completes a request only on its own acknowledge (``rtl/top/ahb_slave.sv``, ``rtl/top/ahb_bridge.sv``, doc/spec.rst, Resets). On the new RTL both seeds pass all their trials, with about 435 acknowledges a run arriving after ``hresetn``, and the reset patch that lets the slave complete on either wire fails ``own_data``. The minimum length of ``hresetn`` is unchanged. The change adds three flops to the top and no port.


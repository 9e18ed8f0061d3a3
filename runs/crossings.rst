Clock crossings
===============

The stacker's datapath clocks all come from the ``clk_f`` pin (888.9 ps). The divided clocks are generated clocks at the divider outputs. clk_h is divided by 2 from clk_f and defined on ``u_clocks/u_div_h_buf/u_buf/Y``, the output of the kit cell under ``u_clocks/u_div_h_buf`` (sdc/stacker_func.sdc:25). clk_q is divided by 4 from clk_f and defined on ``u_clocks/u_div_q_buf/u_buf/Y``, the output of the kit cell under ``u_clocks/u_div_q_buf`` (sdc/stacker_func.sdc:26).

The constraint files were read command by command for false paths, clock groups, multicycle paths and delay bounds (``sdc/lane_func.sdc``, ``/opt/signoff/sdc.tcl``, ``sdc/lane_shift.sdc``, ``sdc/stacker_func.sdc``, ``sdc/stacker_shift.sdc``). They hold no false path and no clock group among clk_f, clk_h and clk_q, so every crossing among them is timed as a synchronous path. The other exceptions are listed under Exceptions.

Run
---

The figures come from flat timing at commit 6d22925, with uncommitted changes to 3 files outside ``sdc/`` and ``flow/``. Each session loads one mode and one corner: the top and lane netlists, the parasitics of both levels (the lane's in every lane instance), the kit's NLDM Liberty of the corner, the RAMs' typical Liberty, and the top's constraints of the mode.

.. list-table:: Inputs
   :header-rows: 1

   * - input
     - file
     - sha256
   * - top netlist
     - ``build/stacker/6_final.v``
     - 9064015f4315
   * - lane netlist
     - ``build/lane/6_final.v``
     - 3856b3190cf7
   * - top SPEF
     - ``build/stacker/6_final.spef``
     - 12d78a201c29
   * - lane SPEF
     - ``build/lane/6_final.spef``
     - 2a3d28a520ac
   * - func constraints
     - ``sdc/stacker_func.sdc``
     - 505b839cb1fd
   * - shift constraints
     - ``sdc/stacker_shift.sdc``
     - da25cc3ca19b

Result
------

Every one of the 24 slacks is non-negative.

.. list-table:: Worst slack of each crossing in functional mode (ps)
   :header-rows: 1

   * - crossing
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - clk_f to clk_h
     - 347.8
     - 163.3
     - 347.2
     - 56.4
   * - clk_f to clk_q
     - 199.1
     - 158.2
     - 469.2
     - 37.7
   * - clk_h to clk_f
     - 345.7
     - 233.7
     - 564.9
     - 99.3
   * - clk_h to clk_q
     - 597.9
     - 185.1
     - 660.7
     - 54.7
   * - clk_q to clk_f
     - 30.5
     - 545.2
     - 364.0
     - 328.6
   * - clk_q to clk_h
     - 362.1
     - 116.5
     - 1006.7
     - 10.4

Only paths between registers and macros count, so port budgets and paths from ports are left out. The path of each figure is given below.

.. list-table:: Worst path of each figure
   :header-rows: 1

   * - crossing
     - check
     - corner
     - slack (ps)
     - startpoint
     - endpoint
   * - clk_f to clk_h
     - setup
     - SS
     - 347.8
     - ``scan_lockup_16_0/Q``
     - ``u_ifft/spine[7][28]$_SDFFCE_PN0P_/SI``
   * - clk_f to clk_h
     - hold
     - SS
     - 163.3
     - ``u_clocks/rst_f$_SDFFE_PP1P_/QN``
     - ``u_clocks/rst_h$_DFF_P_/D``
   * - clk_f to clk_h
     - setup
     - FF
     - 347.2
     - ``scan_lockup_16_0/Q``
     - ``u_ifft/spine[7][28]$_SDFFCE_PN0P_/SI``
   * - clk_f to clk_h
     - hold
     - FF
     - 56.4
     - ``u_clocks/rst_f$_SDFFE_PP1P_/QN``
     - ``u_clocks/rst_h$_DFF_P_/D``
   * - clk_f to clk_q
     - setup
     - SS
     - 199.1
     - ``u_clocks/misaligned$_SDFFE_PP0P_/QN``
     - ``u_bridge/resp_data[0]$_DFFE_PP_/D``
   * - clk_f to clk_q
     - hold
     - SS
     - 158.2
     - ``u_clocks/rst_f$_SDFFE_PP1P_/QN``
     - ``lane_rst_n[7]$_DFF_P_/D``
   * - clk_f to clk_q
     - setup
     - FF
     - 469.2
     - ``u_clocks/rst_f$_SDFFE_PP1P_/QN``
     - ``lane_rst_n[1]$_DFF_P_/D``
   * - clk_f to clk_q
     - hold
     - FF
     - 37.7
     - ``u_clocks/rst_f$_SDFFE_PP1P_/QN``
     - ``u_bridge/cmd_addr[4]$_DFFE_PP_/D``
   * - clk_h to clk_f
     - setup
     - SS
     - 345.7
     - ``u_polyphase/out[13]$_SDFFE_PP0P_/QN``
     - ``u_gearbox/block[13]$_SDFFE_PP0P_/D``
   * - clk_h to clk_f
     - hold
     - SS
     - 233.7
     - ``u_polyphase/out[184]$_SDFFE_PP0P_/QN``
     - ``u_gearbox/block[184]$_SDFFE_PP0P_/D``
   * - clk_h to clk_f
     - setup
     - FF
     - 564.9
     - ``u_polyphase/out[61]$_SDFFE_PP0P_/QN``
     - ``u_gearbox/block[61]$_SDFFE_PP0P_/D``
   * - clk_h to clk_f
     - hold
     - FF
     - 99.3
     - ``u_polyphase/out[184]$_SDFFE_PP0P_/QN``
     - ``u_gearbox/block[184]$_SDFFE_PP0P_/D``
   * - clk_h to clk_q
     - setup
     - SS
     - 597.9
     - ``scan_lockup_16_1/Q``
     - ``u_pair3/written[29]$_SDFFE_PP0P_/SI``
   * - clk_h to clk_q
     - hold
     - SS
     - 185.1
     - ``u_lane7/u_canceller/out_sat[0]$_SDFFE_PP0P_/QN``
     - ``u_lane7/u_regs/sat_count[2]$_SDFF_PN0_/D``
   * - clk_h to clk_q
     - setup
     - FF
     - 660.7
     - ``u_lane2/scan_lockup_0_0/Q``
     - ``u_lane2/u_phase_loop/acc[11]$_DFF_P_/SI``
   * - clk_h to clk_q
     - hold
     - FF
     - 54.7
     - ``u_lane7/u_canceller/out_sat[0]$_SDFFE_PP0P_/QN``
     - ``u_lane7/u_regs/sat_count[1]$_SDFF_PN0_/D``
   * - clk_q to clk_f
     - setup
     - SS
     - 30.5
     - ``u_bridge/misaligned_clear$_SDFF_PP0_/QN``
     - ``u_clocks/misaligned$_SDFFE_PP0P_/D``
   * - clk_q to clk_f
     - hold
     - SS
     - 545.2
     - ``u_clocks/rst_q$_DFF_P_/QN``
     - ``u_clocks/dp_reset_flag$_DFF_P_/D``
   * - clk_q to clk_f
     - setup
     - FF
     - 364.0
     - ``u_bridge/misaligned_clear$_SDFF_PP0_/QN``
     - ``u_clocks/misaligned$_SDFFE_PP0P_/D``
   * - clk_q to clk_f
     - hold
     - FF
     - 328.6
     - ``u_clocks/rst_q$_DFF_P_/QN``
     - ``u_clocks/dp_reset_flag$_DFF_P_/D``
   * - clk_q to clk_h
     - setup
     - SS
     - 362.1
     - ``u_lane7/u_regs/taps[19]$_SDFFE_PN0P_/QN``
     - ``u_lane7/u_canceller/a_low[0][23]$_DFF_P_/D``
   * - clk_q to clk_h
     - hold
     - SS
     - 116.5
     - ``u_lane2/u_regs/taps[16]$_SDFFE_PN0P_/QN``
     - ``u_lane2/u_canceller/a_high[0][0]$_DFF_P_/D``
   * - clk_q to clk_h
     - setup
     - FF
     - 1006.7
     - ``u_lane7/u_regs/taps[37]$_SDFFE_PN0P_/QN``
     - ``u_lane7/u_canceller/b_low[0][47]$_DFF_P_/D``
   * - clk_q to clk_h
     - hold
     - FF
     - 10.4
     - ``u_lane2/u_regs/taps[16]$_SDFFE_PN0P_/QN``
     - ``u_lane2/u_canceller/a_high[0][0]$_DFF_P_/D``

Multicycle paths
----------------

Each multicycle path is listed with the comment above it in the constraints, which states its reason, and with the assertions that hold its protocol whenever the testbench runs the RTL.

The flat sessions do not read sdc/lane_func.sdc, so the paths that these multicycle paths cover are timed there as single-cycle paths, which is stricter.

.. list-table::
   :header-rows: 1

   * - constraint
     - clocks
     - multipliers
     - reason
     - assertions
   * - sdc/lane_func.sdc:71, sdc/lane_func.sdc:72
     - clk_q to every capturing clock
     - setup 2, hold 2
     - Each bus is held for two clk_q cycles either side of its one-cycle load strobe, and every lane flop that captures it is enabled only by that strobe (asserted in the testbench).
     - rtl/lane/lane.sv ``cal_bus_held``, rtl/lane/lane.sv ``cfg_bus_held``, rtl/lane/lane.sv ``dwell_bus_held``, rtl/lane/lane.sv ``tap_bus_held``

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - constraint
     - command
     - class
     - reason
   * - sdc/stacker_func.sdc:103
     - ``set_max_delay -ignore_clock_latency 3500 -from [get_clocks hclk] -to [get_clocks clk_q]``
     - bound from hclk to clk_q
     - hclk is asynchronous to clk_q. The bridge's payload is stable while its request is high and crosses within one clk_q period, before the request clears its two-flop synchroniser.
   * - sdc/stacker_func.sdc:104
     - ``set_max_delay -ignore_clock_latency 3500 -from [get_clocks clk_q] -to [get_clocks hclk]``
     - bound from clk_q to hclk
     - hclk is asynchronous to clk_q. The bridge's payload is stable while its request is high and crosses within one clk_q period, before the request clears its two-flop synchroniser.
   * - sdc/stacker_func.sdc:105
     - ``set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_q]``
     - asynchronous clocks hclk to clk_q, hold only, bounded by set_max_delay 3500 at sdc/stacker_func.sdc:103
     - hclk is asynchronous to clk_q. The bridge's payload is stable while its request is high and crosses within one clk_q period, before the request clears its two-flop synchroniser.
   * - sdc/stacker_func.sdc:106
     - ``set_false_path -hold -from [get_clocks clk_q] -to [get_clocks hclk]``
     - asynchronous clocks clk_q to hclk, hold only, bounded by set_max_delay 3500 at sdc/stacker_func.sdc:104
     - hclk is asynchronous to clk_q. The bridge's payload is stable while its request is high and crosses within one clk_q period, before the request clears its two-flop synchroniser.
   * - sdc/stacker_func.sdc:109
     - ``set_max_delay -ignore_clock_latency 3500 -from [get_clocks clk_f] -to [get_clocks hclk]``
     - bound from clk_f to hclk
     - The datapath reset reaches the AHB slave from a clk_f flop through a two-flop synchroniser.
   * - sdc/stacker_func.sdc:110
     - ``set_false_path -hold -from [get_clocks clk_f] -to [get_clocks hclk]``
     - asynchronous clocks clk_f to hclk, hold only, bounded by set_max_delay 3500 at sdc/stacker_func.sdc:109
     - The datapath reset reaches the AHB slave from a clk_f flop through a two-flop synchroniser.
   * - sdc/stacker_func.sdc:114
     - ``set_max_delay -ignore_clock_latency 3500 -from [get_clocks clk_f] -to [get_ports {ant_tready* mon_tready*}]``
     - bound from clk_f to ports ant_tready* mon_tready* on clk_q
     - The datapath reset pulls tready low at any clk_f edge, asynchronously to the streams, and is released only behind the clk_q reset register, so its clk_f paths to tready need only a bound.
   * - sdc/stacker_func.sdc:117
     - ``set_max_delay -ignore_clock_latency 3500 -from [get_ports rst_n]``
     - bound from rst_n to every endpoint
     - rst_n is asynchronous. It clears the reset synchroniser at once and is released through it.
   * - sdc/stacker_func.sdc:118
     - ``set_false_path -hold -from [get_ports rst_n]``
     - asynchronous input rst_n, hold only, bounded by set_max_delay 3500 at sdc/stacker_func.sdc:117
     - rst_n is asynchronous. It clears the reset synchroniser at once and is released through it.

Sessions
--------

.. list-table:: Worst slack of each session (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - cells
     - run time (s)
   * - func
     - SS
     - -33.9
     - 23.8
     - 413646
     - 264
   * - func
     - FF
     - 114.6
     - -1.4
     - 413646
     - 272
   * - shift
     - SS
     - 4426.8
     - 34.7
     - 413646
     - 223
   * - shift
     - FF
     - 4561.6
     - 0.0
     - 413646
     - 235

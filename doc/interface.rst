Douala-IFS interface specification
==================================

This document gives what is seen at the stacker's ports and registers. The arithmetic behind the data is given in the Douala-IFS stacker specification.

Top ports
---------

Every input is driven by a BUFx4_ASAP7_75t_R and every output is loaded with 10 fF. Budgets are the external delays, in and out.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - budget
     - function
   * - ``clk_f``
     - in
     -
     - south
     -
     - 1.125 GHz root clock from the RF synthesizer
   * - ``rst_n``
     - in
     - async
     - south
     -
     - datapath reset, asserted low asynchronously
   * - ``ant_tdata[255:0]``, ``ant_tvalid[7:0]``
     - in
     - clk_q
     - north
     - 1.6 ns
     - antenna streams, lane k on ``tdata[32k+31:32k]`` (I in the upper half) and ``tvalid[k]``
   * - ``ant_tready[7:0]``
     - out
     - clk_q
     - north
     - 1.6 ns
     - high in every cycle outside the datapath reset, from a clk_q flop for lane k, and forced low as soon as the datapath reset is asserted
   * - ``mon_tdata[255:0]``, ``mon_tvalid[7:0]``
     - in
     - clk_q
     - north
     - 1.6 ns
     - loop-back monitor streams, laid out as the antenna streams
   * - ``mon_tready[7:0]``
     - out
     - clk_q
     - north
     - 1.6 ns
     - as ``ant_tready``
   * - ``dac_data[47:0]``
     - out
     - clk_f
     - south
     - 578 ps against the pin
     - four 12-bit samples, the earliest in [11:0], zero from the fourth clk_f edge after ``rst_n`` falls until the datapath reset ends
   * - ``dac_frame``
     - out
     - clk_f
     - south
     - 578 ps against the pin
     - high in the cycle that carries the first four samples of a block, which begins at the clk_f edge where clk_h and clk_q rise, and low while the divided clocks are stopped
   * - ``dac_sync``
     - in
     - clk_f
     - south
     - 578 ps against the pin
     - frame alignment from the converter
   * - ``hclk``
     - in
     -
     - west
     -
     - 200 MHz AHB clock
   * - ``hresetn``
     - in
     - hclk
     - west
     - 2.0 ns
     - AHB reset, released synchronously to hclk
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - west
     - 2.0 ns
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - hclk
     - west
     - 2.0 ns
     - AHB-Lite slave outputs
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - east
     -
     - mode selects: 0 and 0 in func, 1 and 1 in shift
   * - ``scan_clk``
     - in
     -
     - east
     -
     - 100 MHz shift clock
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - scan_clk
     - east
     - 4.0 ns
     - scan chains, 2k and 2k+1 in lane k, 16 and 17 in the top

The SoC clocks its stream sources in phase with clk_q, whose phase the block gives at its boundary as ``dac_frame``. A stream sample is transferred at a clk_q edge at which both ``tvalid`` and ``tready`` are high. ``tvalid`` low in a cycle with ``tready`` high is an underflow and the lane takes zero.

``ant_tready[k]`` and ``mon_tready[k]`` come from one clk_q flop for lane k (``lane_rst_n[k]``), which also drives the lane's ``rst_n``, so lane k takes a sample at every clk_q edge that ends a cycle with tready high. The flop's output is gated by the asynchronously asserted clk_f part of the datapath reset. tready therefore falls as soon as ``rst_n`` is asserted, even while clk_q is stopped, and rises at the clk_q edge at which the datapath reset ends. The first sample is transferred at the next clk_q edge.

While ``rst_n`` is asserted the divided clocks are stopped low. A divider caught in the high phase of clk_q finishes that phase, so both clocks are low from the fourth clk_f edge after ``rst_n`` falls and neither gives a short pulse. The last ``dac_frame`` cycle before the stop begins no later than the second clk_f edge after ``rst_n`` falls. Without a ``dac_sync`` pulse the clocks restart at the fifth or sixth clk_f edge after ``rst_n`` rises, depending on where it rises against clk_f, and the datapath reset ends 16 clk_q cycles later.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - function
   * - ``clk_h``, ``clk_q``
     - in
     -
     - south
     - divided clocks
   * - ``rst_n``
     - in
     - clk_q
     - south
     - datapath reset, synchronous to clk_q, from the top's flop ``lane_rst_n[k]``
   * - ``slot_id[2:0]``
     - in
     - static
     - south
     - k, tied at the top
   * - ``ant_tdata[31:0]``, ``ant_tvalid``, ``ant_tready``, ``mon_tdata[31:0]``, ``mon_tvalid``, ``mon_tready``
     - in, out
     - clk_q
     - north
     - the lane's streams (the top leaves the lane's tready outputs unconnected and drives its tready pins from its own flops)
   * - ``nbr_out_lo[31:0]``, ``nbr_lo_in[31:0]``
     - out, in
     - clk_q
     - west
     - x' to and from lane k-1 (``nbr_lo_in`` is zero in lane 0)
   * - ``nbr_out_hi[31:0]``, ``nbr_hi_in[31:0]``
     - out, in
     - clk_q
     - east
     - x' to and from lane k+1 (``nbr_hi_in`` is zero in lane 7)
   * - ``syn_data[31:0]``
     - out
     - clk_h
     - south
     - canceller output y, held two clk_h cycles from the mid-sample clk_h edge
   * - ``cor_wdata[63:0]``, ``cor_waddr[5:0]``, ``cor_wen``
     - out
     - clk_q
     - south
     - correlation dump, address {tap, tone}
   * - ``cal_data[31:0]``, ``cal_load``
     - in
     - clk_q
     - south
     - calibration coefficient for tap 0
   * - ``tap_data[31:0]``, ``tap_sel[1:0]``, ``tap_load``
     - in
     - clk_q
     - south
     - tap load
   * - ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``, ``cfg_wen``, ``cfg_rdata[31:0]``
     - in, in, in, out
     - clk_q
     - south
     - register port
   * - ``pil_dwell[3:0]``, ``pil_dwell_end``
     - in
     - clk_q
     - south
     - dwell index and dwell-end strobe
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     -
     - south
     - scan

Top-to-lane buses
~~~~~~~~~~~~~~~~~

``tap_data`` with ``tap_sel``, ``cal_data``, ``cfg_addr`` with ``cfg_wdata``, and ``pil_dwell`` each belong to a one-cycle strobe (``tap_load``, ``cal_load``, ``cfg_wen`` and ``pil_dwell_end``). A bus holds its value from two clk_q cycles before the strobe to two cycles after it, so the top starts a new transfer on one bus at most every five cycles. The lane captures a bus only in the cycle of its strobe. ``tap_data`` and ``tap_sel`` are shared by the two lanes of a pair, and ``cfg_addr``, ``cfg_wdata`` and ``pil_dwell`` by all eight lanes. Each lane has strobes of its own, and ``cal_data`` is driven separately for each lane.

``cfg_rdata`` is the lane register that ``cfg_addr`` selects, registered in the lane. The top reads it in the fourth cycle after it changed ``cfg_addr``, since the address is timed as a two-cycle path.

Register map
------------

The stacker is a 32-bit AHB-Lite slave in a 64 KB window. Only word transfers (``hsize`` = 2) to word-aligned addresses are supported. Any other size, an unmapped address (including lane offsets that the table below does not list) or a write to a read-only register or area gets a two-cycle ERROR response. ``hburst`` and ``hprot`` are ignored, so a burst is a series of single transfers. Reads of bits not listed return zero.

.. list-table:: Address map
   :header-rows: 1

   * - address
     - contents
   * - 0x0000 to 0x00FF
     - slave registers, in the hclk domain
   * - 0x0100 to 0x01FF
     - datapath registers of the top, in the clk_q domain
   * - 0x0200 to 0x027F
     - taps, ``TAP`` of lane k and tap j at 0x0200 + 16k + 4j
   * - 0x1000 to 0x17FF
     - lane registers, lane k at 0x1000 + 0x100 k, register a at offset 4a
   * - 0x2000 to 0x2FFF
     - correlation RAMs, read only, pair p at 0x2000 + 0x400 p
   * - 0x4000 to 0x5FFF
     - calibration RAMs, pair p at 0x4000 + 0x800 p

Slave registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x49465301
     - identification
   * - 0x0004
     - ``STATUS``
     - RO
     - datapath state
     - bit 0: the datapath is in reset, as seen through the slave's synchroniser
   * - 0x0008
     - ``CORR_Q``
     - RO
     - 0
     - Q half of the correlation word last read at an I address

These registers answer with no wait state, whatever the state of the datapath. ``CORR_Q`` is cleared by ``hresetn``. ``STATUS`` follows the datapath reset, and its end, within three hclk cycles, through a synchroniser that ``hresetn`` does not clear.

Datapath registers
~~~~~~~~~~~~~~~~~~

Every access from 0x0100 upwards, except reads at the Q addresses of the correlation window, crosses to clk_q through the bridge and inserts wait states. All are cleared by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0100
     - ``CTRL``
     - RW
     - bit 0: ``adapt_en``
   * - 0x0104
     - ``DWELL_SEL``
     - RW
     - [3:0], L = 256 x 2^value, values above 8 read back as 8, takes effect at the next dwell boundary
   * - 0x0108
     - ``CAL_INDEX``
     - RW
     - [7:0], a write starts the calibration loader
   * - 0x010C
     - ``CAL_RELOAD``
     - WO
     - a write of any value starts the calibration loader with the current ``CAL_INDEX``, and a read returns zero
   * - 0x0110
     - ``ADAPT_MU``
     - RW
     - [3:0], step of the tap adaptation
   * - 0x0114
     - ``SYNC_STATUS``
     - RW1C
     - bit 0: ``misaligned``, sticky
   * - 0x0118
     - ``SYN_SAT``
     - RC
     - [15:0] saturation events of the synthesis bank, saturating, cleared by a write
   * - 0x011C
     - ``DWELL``
     - RO
     - [3:0] index of the current dwell

Tap registers
~~~~~~~~~~~~~

``TAP`` of lane k and tap j (j below CANCEL_TAPS) is read and write. A write loads the tap into lane k. A read returns the top's copy, which is the value last written by software, by the tap adaptation, or for tap 0 by the calibration loader. Tap 0 as moved by the phase-calibration loop is read at lane register ``TAP0``. Taps at or above CANCEL_TAPS read zero and ignore writes. After ``rst_n`` the copies read 1.0 for tap 0 and zero for the others.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0: ``pilot_en``, bit 1: ``corr_en``, bit 2: ``loop_en``
   * - 0x04
     - ``PILOT_AMP``
     - RW
     - 0
     - [14:0] pilot amplitude A
   * - 0x08
     - ``LOOP_DELAY``
     - RW
     - 0
     - [15:0] loop delay D in samples, at most L - 32
   * - 0x0C
     - ``LOOP_MU``
     - RW
     - 0
     - [3:0] step of the phase loop
   * - 0x10
     - ``CORR_SHIFT``
     - RW
     - 0
     - [4:0] shift that makes the own word an average, log2(L)
   * - 0x14
     - ``STATUS``
     - RO
     - k
     - [2:0] slot_id, [7:4] current dwell index
   * - 0x18
     - ``SAT_COUNT``
     - RC
     - 0
     - [15:0] saturation events of the injector and canceller
   * - 0x1C
     - ``ANT_UNDERFLOW``
     - RC
     - 0
     - [15:0] underflows of the antenna stream
   * - 0x20
     - ``MON_UNDERFLOW``
     - RC
     - 0
     - [15:0] underflows of the monitor stream
   * - 0x24
     - ``CORR_SAT``
     - RC
     - 0
     - [15:0] saturation events of the correlator and phase loop, counted only in windows whose ``corr_en`` is set
   * - 0x40 to 0x4C
     - ``TAP0`` to ``TAP3``
     - RO
     - 1.0, 0, 0, 0
     - active taps (the shadows are not readable here)
   * - 0x80 to 0xBC
     - ``REF0`` to ``REF15``
     - RW
     - 0
     - reference value of each tone for the phase loop

A read of ``CTRL``, ``PILOT_AMP``, ``LOOP_DELAY``, ``LOOP_MU`` or ``CORR_SHIFT`` returns the value last written, and the active copy is not readable. Counters saturate at 0xFFFF and any write to a counter clears it. ``RC`` marks such a counter. ``TAP`` offsets at or above CANCEL_TAPS read zero.

Correlation RAM window
~~~~~~~~~~~~~~~~~~~~~~

Word w (0 to 127, {slot bit, tap, tone}) of pair p is read at 0x2000 + 0x400 p + 8w (I) and +4 (Q). A read at the I address reads the whole 64-bit word in one port cycle, returns I and keeps Q in ``CORR_Q``. A read at the Q address returns ``CORR_Q`` from the slave with no datapath access, and it is answered OKAY with no wait state, also during the datapath reset. Both halves of a word read as I then Q therefore always come from one dump. A write anywhere in the window gets ERROR. A word that no dump has written since power-up reads as undefined.

Calibration RAM window
~~~~~~~~~~~~~~~~~~~~~~

Entry e (0 to 255) of pair p is at 0x4000 + 0x800 p + 8e for antenna 2p and +4 for antenna 2p+1. A read returns the 32-bit coefficient. A write of one coefficient is a read, merge and write of the 64-bit word in the pair controller. No reset clears the calibration RAMs, and their contents are undefined at power-up.

Wait states and errors
~~~~~~~~~~~~~~~~~~~~~~

An access to the datapath (0x0100 upwards, except the Q addresses of the correlation window) holds ``hreadyout`` low until the bridge's handshake completes, for at most 7 hclk cycles plus 14 clk_q cycles (16 hclk cycles at 200 MHz). The bound is that of a lane register read directly after another datapath access, with one edge of synchroniser uncertainty at each crossing, and it covers the first access after ``hresetn``. Only one access is in flight. An ERROR response is two cycles: ``hreadyout`` low with ``hresp`` high, then both high.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - correlation RAM, AHB or sweep read of a word in the cycle the dump writes it
     - the read returns the old word (read before write)
   * - correlation RAM, AHB read against the adaptation sweep
     - the AHB read takes the read port for one cycle, and the sweep waits one cycle
   * - 64-bit correlation word read over the 32-bit bus
     - I read first moves the whole word, Q read returns the held half, so both halves come from one dump
   * - correlation RAM, dump writes of the two lanes of a pair
     - never in the same cycle while both lanes have the same ``LOOP_DELAY``, since lane 2p+1 then dumps CANCEL_TAPS cycles after lane 2p. If different delays bring two writes into one cycle, the word of lane 2p+1 is written and that of lane 2p is lost
   * - calibration RAM, loader against an AHB access
     - the loader has priority, and the AHB access waits at most one loader cycle
   * - calibration RAM, AHB write (read, merge, write) against a loader request
     - a loader request that comes after the merge's read waits for its write, so it reads the merged word
   * - ``CAL_INDEX`` or ``CAL_RELOAD`` written while a load is still waiting for the RAM
     - one load, of the entry that ``CAL_INDEX`` holds when the loader reads the RAM
   * - top's copy of a tap written in one clk_q cycle by software, the adaptation and the calibration loader (tap 0)
     - the software write is kept, else the adaptation's update, else the calibration load, and the others of that cycle are lost. An update always starts from the copy as it is in its own cycle, so a software write in an earlier cycle is the base of the next update
   * - tap loads of a pair waiting for the tap bus
     - sent one at a time, one every five clk_q cycles, lane 2p before lane 2p+1 and the lower tap first, each with the top's copy as it is when its transfer starts. ``tap_load`` is high four to nine clk_q cycles after the edge at which the copy changes, as long as the bridge performs writes at least six clk_q cycles apart. It does so at an hclk of 200 MHz (12 cycles at least) unless ``hresetn`` cuts requests in a row, and writes that come faster can hold a load back behind repeated loads of higher priority
   * - setting written mid-dwell (``DWELL_SEL``, lane ``CTRL``, ``PILOT_AMP``, ``LOOP_DELAY``, ``LOOP_MU``, ``CORR_SHIFT``)
     - takes effect at the next dwell boundary, and a second write in the same dwell replaces the first. At the boundary itself, a lane setting strobed after the clk_q cycle of ``pil_dwell_end``, or a ``DWELL_SEL`` write performed in that cycle or later, waits for the following boundary
   * - tap written mid-dwell (software, calibration load, phase loop or adaptation)
     - goes to the lane's shadow and becomes active at the next dwell boundary, and the last write in the dwell wins. A tap strobed more than two clk_q cycles after ``pil_dwell_end`` waits for the following boundary
   * - ``CTRL.adapt_en`` cleared while a sweep runs
     - the sweep completes and sends its tap loads, and no further sweep starts while the bit is clear
   * - calibration load that overtakes a tap-0 write still on the tap bus
     - the top sends its copy again, so the lane ends on the top's copy
   * - tap 0 loaded in one cycle by ``cal_load``, ``tap_load`` and the phase loop
     - ``cal_load`` wins over ``tap_load``, which wins over the phase-loop step
   * - counter written in a cycle with new events
     - the counter is cleared and keeps the events of that cycle
   * - ``SYNC_STATUS`` cleared while a misaligned sync pulse sets the flag
     - the write clears the flag at the clk_q rising edge after the one at which the bridge performs it. A pulse that sets the flag at that same edge keeps it set, and one that sets it at any of the four clk_f edges before is lost
   * - ``dac_sync`` pulse against ``rst_n``
     - a pulse captured while ``rst_n`` is asserted or up to the third clk_f edge after it rises is ignored, since the reset still holds the divider, and the clocks restart from the release of ``rst_n``. A pulse captured from the fifth edge on aligns the clocks and restarts the stretcher, and at the fourth edge either can happen, depending on where ``rst_n`` rises against clk_f. The last pulse that aligns is captured at the second clk_f edge before the clk_q edge at which tready would otherwise rise. A pulse captured at the next clk_f edge changes no clock and sets ``SYNC_STATUS.misaligned``
   * - stream sample offered at the clk_q edge after ``rst_n`` is asserted
     - not transferred, since tready is already low. clk_q can still rise once before the clocks stop, and whatever a lane registers at that edge is cleared by the reset
   * - AHB access to the datapath while ``rst_n`` holds it in reset
     - ERROR response, pending or new, while the slave registers still answer with OKAY
   * - any RAM access (dump write, sweep read, calibration load or bridge access) from the assertion of ``rst_n`` until the datapath reset ends
     - none takes place. Every RAM enable is held low by clk_q registers, the clk_q reset synchroniser from the assertion of ``rst_n`` and the clk_q reset register from the first clk_q edge after the clocks restart, so an access cut off by the clock stop is not completed when they restart
   * - ``rst_n`` asserted while an access waits on the bridge
     - the access ends with ERROR once the slave's synchroniser shows the reset. The slave then withdraws its request and raises none until the reset has ended, so a write is performed at most once and never after the reset
   * - ``hresetn`` asserted while an access waits on the bridge
     - the bus transfer is abandoned. A request the clk_q side has already seen completes once, and no other write is performed. The next datapath access is performed after it and answered with its own data, whatever the length of ``hresetn`` and the phase of hclk
   * - AHB transfer in the first hclk cycle after ``hresetn`` ends
     - accepted and performed
   * - AHB access in the first cycle after the datapath reset ends
     - ERROR if the slave's synchroniser still shows the reset, else performed. It is never performed on a cleared register and answered OKAY

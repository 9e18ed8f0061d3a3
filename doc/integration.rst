Integration notes
=================

The stacker is a hard block of the radio SoC, which carries eight of them, one per fiber. It takes eight antenna streams and their loop-back monitor streams on clk_q, drives one 4.5 GS/s DAC with four 12-bit samples per clk_f cycle, and is configured over AHB-Lite. Its eight ``lane`` partitions are hardened once and placed eight times inside the top, so the SoC top owner integrates the ``stacker`` views only. The ``lane`` views are delivered because the stacker's GDS, netlist and SPEF refer to them.

These notes give what the block expects from the SoC and what was measured on its layout. Both levels give SIGNOFF PASS in the 1.3 release run (README), and flat timing across the hierarchy passes all of its figures; what the sign-off or the project's own checks miss would stand in ``signoff/pending``, which is empty.

Runs
----

Every figure below names the run that it comes from. The release layout is that of the 1.3 release run (``runs/release-1.3.rst``), built from stage inputs as at commit 3118f55, the lane at eight threads and the top at twelve, and signed off at commit 0ccaefa: SIGNOFF PASS on the lane (26 checks, 27 with ``--release``) and on the top (28 checks, 29 with ``--release``), and flat timing passing all 71 of its figures, the worst setup and hold of every session among them (``runs/crossings.rst``). Its lane is the layout of the 1.2 release run, and its top that run's placement with the clock tree built again, routed and taken through the ECO stages. Release 1.0 (commit a449733) was signed off on both levels too, but its flat timing did not judge each session's worst slack; the 1.1 and 1.2 release runs failed the top's sign-off. The signal pins stand where they stood in the first routed pass (commit b264bde), and the supply straps are 234.1 um long, since the core reaches 16 rows higher than in that pass to hold the stream input buffers between the lanes and the north edge, under their pins.

.. list-table::
   :header-rows: 1

   * - run
     - what it is
     - where its figures come from
   * - 1.3 release run (stage inputs as at commit 3118f55, signed off at 0ccaefa)
     - both levels to GDS, ``signoff run`` on each, the project's own checks and ``make handoff``; SIGNOFF PASS on both
     - ``runs/signoff.csv``, ``runs/crossings.rst``, ``runs/release-1.3.rst``, the sign-off's timing (``build/signoff/stacker/timing/MODE/CORNER/sta.tsv``) and power, ``build/stacker/6_final.def``, ``build/*/scan_chains.txt``, ``build/handoff/manifest.tsv``
   * - release 1.0 run (commit a449733)
     - both levels from a clean checkout through ``make signoff``; SIGNOFF PASS on both, flat timing's worst slack of each session not judged
     - ``runs/signoff-stacker.rst``
   * - first routed pass (commit b264bde)
     - top routed, final files made from ``5_route.odb``, with the lane signed off at commit 24c767d
     - only the statement that the signal pins have not moved since

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/`` and writes ``manifest.tsv`` there, with the name, size in bytes and SHA-256 of every file. A view that is missing is built first through the flow, an empty one stops it, and so does a crossing report that was not timed on the netlists and SPEF being handed off. ``make handoff THREADS=3`` was run in the clone of the 1.3 release run after its sign-off and own checks, and wrote the three timing views of the top and the LEF, and 20 files; their sizes follow.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``stacker.gds``, ``lane.gds``
     - layout, with the RAMs as black boxes (the kit has no layout for them)
   * - ``stacker.lef``, ``lane.lef``
     - abstracts
   * - ``stacker_SS.lib``, ``stacker_TT.lib``, ``stacker_FF.lib`` and the same for ``lane``
     - timing views, each written in a session with only its own corner loaded
   * - ``stacker.v``, ``lane.v``
     - final netlists
   * - ``stacker.spef``, ``lane.spef``
     - parasitics extracted from the final layout
   * - ``stacker_func.sdc``, ``stacker_shift.sdc`` and the same for ``lane``
     - constraints of both modes as read on the final layout (from ``sdc/``)
   * - ``crossings.rst``
     - the crossing report of ``make flat-timing``: worst setup and hold slack and paths of the six directed crossings among clk_f, clk_h and clk_q at SS and FF, the exceptions of the constraints and the inputs it was timed on
   * - ``integration.rst``
     - these notes

.. list-table:: Hand-off files of the 1.3 release run (``build/handoff/manifest.tsv``)
   :header-rows: 1

   * - file
     - bytes
   * - ``lane.gds``
     - 55,362,284
   * - ``lane.lef``
     - 72,381
   * - ``lane_SS.lib``, ``lane_TT.lib``, ``lane_FF.lib``
     - 355,901, 355,446, 355,001
   * - ``lane.v``
     - 7,151,169
   * - ``lane.spef``
     - 61,535,045
   * - ``lane_func.sdc``, ``lane_shift.sdc``
     - 205,586, 384,211
   * - ``stacker.gds``
     - 169,900,646
   * - ``stacker.lef``
     - 118,315
   * - ``stacker_SS.lib``, ``stacker_TT.lib``, ``stacker_FF.lib``
     - 198,614, 198,254, 198,023
   * - ``stacker.v``
     - 12,210,875
   * - ``stacker.spef``
     - 131,792,771
   * - ``stacker_func.sdc``, ``stacker_shift.sdc``
     - 337,537, 874,584
   * - ``crossings.rst``
     - 13,924

The twentieth file is these notes.

Pins
----

Stream pins are on the north edge above their lanes, the DAC port with ``clk_f`` and ``rst_n`` at the south centre, AHB-Lite on the west edge and the test pins on the east edge.

The tables below are written by ``flow/scripts/pin_table.py`` from ``build/stacker/6_final.def`` (sha256 7097faa12563) of the 1.3 release run. The die is 497.72 x 240.57 um. Positions are x from the west edge for the north and south edges, and y from the south edge for the west and east edges.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - layer
     - port
     - direction
     - pins
     - position (um)
   * - north
     - M5
     - ``ant_tdata[255:0]``
     - input
     - 256
     - 6.5 to 464.7
   * - north
     - M5
     - ``ant_tvalid[7:0]``
     - input
     - 8
     - 30.0 to 465.5
   * - north
     - M5
     - ``ant_tready[7:0]``
     - output
     - 8
     - 30.7 to 466.2
   * - north
     - M5
     - ``mon_tdata[255:0]``
     - input
     - 256
     - 31.5 to 489.7
   * - north
     - M5
     - ``mon_tvalid[7:0]``
     - input
     - 8
     - 54.9 to 490.4
   * - north
     - M5
     - ``mon_tready[7:0]``
     - output
     - 8
     - 55.7 to 491.1
   * - south
     - M5
     - ``dac_data[47:0]``
     - output
     - 48
     - 219.5 to 278.3
   * - south
     - M5
     - ``clk_f``
     - input
     - 1
     - 247.2
   * - south
     - M5
     - ``rst_n``
     - input
     - 1
     - 248.3
   * - south
     - M5
     - ``dac_frame``
     - output
     - 1
     - 249.5
   * - south
     - M5
     - ``dac_sync``
     - input
     - 1
     - 250.6
   * - west
     - M4
     - ``hclk``
     - input
     - 1
     - 6.7
   * - west
     - M4
     - ``hresetn``
     - input
     - 1
     - 7.2
   * - west
     - M4
     - ``hsel``
     - input
     - 1
     - 7.7
   * - west
     - M4
     - ``haddr[15:0]``
     - input
     - 16
     - 8.3 to 16.3
   * - west
     - M4
     - ``htrans[1:0]``
     - input
     - 2
     - 16.9 to 17.4
   * - west
     - M4
     - ``hwrite``
     - input
     - 1
     - 17.9
   * - west
     - M4
     - ``hsize[2:0]``
     - input
     - 3
     - 18.4 to 19.5
   * - west
     - M4
     - ``hburst[2:0]``
     - input
     - 3
     - 20.1 to 21.1
   * - west
     - M4
     - ``hprot[3:0]``
     - input
     - 4
     - 21.7 to 23.3
   * - west
     - M4
     - ``hwdata[31:0]``
     - input
     - 32
     - 23.8 to 40.4
   * - west
     - M4
     - ``hready``
     - input
     - 1
     - 41.0
   * - west
     - M4
     - ``hreadyout``
     - output
     - 1
     - 41.5
   * - west
     - M4
     - ``hrdata[31:0]``
     - output
     - 32
     - 42.1 to 58.7
   * - west
     - M4
     - ``hresp``
     - output
     - 1
     - 59.2
   * - east
     - M4
     - ``scan_clk``
     - input
     - 1
     - 7.1
   * - east
     - M4
     - ``test_mode``
     - input
     - 1
     - 8.5
   * - east
     - M4
     - ``scan_en``
     - input
     - 1
     - 9.8
   * - east
     - M4
     - ``scan_in[17:0]``
     - input
     - 18
     - 11.1 to 34.3
   * - east
     - M4
     - ``scan_out[17:0]``
     - output
     - 18
     - 35.7 to 58.8

.. list-table:: Supply pins
   :header-rows: 1

   * - supply
     - layer
     - shapes
     - x of the shape centres (um)
     - length (um)
   * - ``VDD``
     - M9
     - 23
     - 12.2 to 487.4, pitch 21.6
     - 234.1
   * - ``VSS``
     - M9
     - 23
     - 10.2 to 485.4, pitch 21.6
     - 234.1

Every input is constrained as driven by a BUFx4_ASAP7_75t_R and every output as loaded with 10 fF. The SoC must drive and load the pins no worse than that, ``clk_f`` included.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - period
     - uncertainty, setup and hold
     - relation
   * - ``clk_f``
     - clk_f
     - 888.9 ps (1.125 GHz)
     - 26.7 ps and 8 ps
     - root of clk_h and clk_q, shared with the converter
   * - ``hclk``
     - hclk
     - 5.0 ns
     - 150 ps and 8 ps
     - asynchronous to every other clock
   * - ``scan_clk``
     - scan_clk
     - 10.0 ns
     - 300 ps and 8 ps
     - shift mode only, replaces every clock

The uncertainties are the jitter and margin that the SoC's clock must stay within. The constraints give every clock a 50% duty cycle and no source latency, so the SoC's latency to each pin adds to the insertion figures below. clk_h and clk_q are made inside the block by the dividers and leave it only as the phase of ``dac_frame``, which is high in the clk_f cycle that begins at the edge on which both divided clocks rise.

.. list-table:: Clock insertion from the pin, functional mode, 1.3 release run, make flat-timing
   :header-rows: 1

   * - clock
     - registers
     - SS, min to max
     - FF, min to max
     - target at SS
   * - clk_f
     - top, without the dividers and the 50 DAC port registers
     - 144 to 199 ps
     - 85 to 158 ps
     - 350 ps
   * - clk_h
     - top
     - 345 to 405 ps
     - 225 to 277 ps
     - 420 ps
   * - clk_h
     - lanes
     - 435 to 496 ps
     - 285 to 333 ps
     - 700 ps
   * - clk_q
     - top
     - 373 to 416 ps
     - 240 to 283 ps
     - 420 ps
   * - clk_q
     - lanes
     - 521 to 609 ps
     - 329 to 400 ps
     - 700 ps
   * - hclk
     - top
     - 276 to 288 ps
     - 177 to 198 ps
     -

The DAC port registers clock on leaves of their own, ahead of the other clk_f registers, for the port's timing against the ``clk_f`` pin. hclk's root runs through repeaters from the ``hclk`` pin on the west edge to the AHB slave's registers at 320 to 360 um, and the slave's write-data registers beside the ``hwdata`` pins take a branch of their own from it, delayed to clock with the others.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - active
     - minimum length
     - assertion
     - release
   * - ``rst_n``
     - low
     - 3 ns (three clk_f periods)
     - asynchronous, at any time
     - asynchronous, through the clk_f reset synchroniser, after which the datapath stays in reset for 16 clk_q cycles of running clock
   * - ``hresetn``
     - low
     - two hclk rising edges
     - synchronous to hclk
     - synchronous to hclk, timed like the other AHB inputs (2.0 ns)

``rst_n`` stops both divided clocks low and clears the datapath, its configuration and the taps. It must be held for the minimum length with ``clk_f`` running. ``ant_tready`` and ``mon_tready`` are low while the datapath is in reset and rise at the clk_q edge at which the datapath reset ends, so the first stream transfer is taken at the next clk_q edge. The RAM contents survive every reset and are undefined at power-up.

``hresetn`` clears only the AHB slave. The slave uses it as a synchronous reset with no release synchroniser, so its release must meet the AHB input budget. A transfer in the first hclk cycle after the release is accepted. The two resets are independent and can be applied in any order.

DAC port
--------

``dac_data[47:0]``, ``dac_frame`` and ``dac_sync`` are timed against the ``clk_f`` pin, not against the clock inside the block. The converter's capture window is 578 ps of the 888.9 ps period (65%), which the constraints give as an output delay of 578 ps with a minimum of 0 ps, and ``dac_sync`` has the same window as an input.

.. list-table:: DAC port slack, functional mode, 1.3 release run, sign-off timing
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - register to ``dac_data``, ``dac_frame``
     - +16.7 ps (``dac_data[45]``), +47.6 ps on ``dac_frame``
     - +87.5 ps (``dac_data[27]``)
   * - ``dac_sync`` to the sync flop
     - +140.2 ps
     - +20.8 ps

``dac_sync`` aligns the frame to the converter. A pulse captured while the datapath is in reset forces the dividers to their common rising edge four clk_f edges after the capture edge, and ``dac_frame`` is high in the clk_f cycle that begins there. A pulse outside the reset changes no clock. It sets the sticky flag ``SYNC_STATUS.misaligned`` unless the dividers rise four clk_f edges after its capture edge, and the converter must then assert ``rst_n`` and repeat the pulse, since realigning running clocks would cut a clk_q cycle short.

Stream ports and AHB-Lite
-------------------------

The stream and AHB budgets are not taken against the pin. They are referenced to the clock at a register near the mean insertion of that clock in the block (at each corner, the register that the sign-off chose), so the SoC must launch and capture these ports with a clock that is balanced to the block's registers.

.. list-table:: Port budgets and slack, functional mode, 1.3 release run, sign-off timing (each endpoint's worst path in ``sta.tsv``)
   :header-rows: 1

   * - ports
     - clock
     - budget outside, in and out
     - worst setup slack at SS
     - worst hold slack at FF
   * - ``ant_tdata``, ``ant_tvalid``, ``mon_tdata``, ``mon_tvalid`` (in)
     - clk_q, 392 ps at SS at the reference register
     - 1.6 ns
     - +1171.0 ps
     - +77.4 ps
   * - ``ant_tready``, ``mon_tready`` (out)
     - clk_q
     - 1.6 ns
     - +1471.7 ps from the lane reset registers (``lane_rst_n``), and +556.8 ps from ``u_clocks/rst_f`` on clk_f, whose paths the constraints bound at 3.5 ns instead
     - +117.6 ps
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``, ``hresetn`` (in)
     - hclk, 279 ps at SS at the reference register
     - 2.0 ns
     - +2082.3 ps
     - +51.4 ps (``hwdata[0]``), over the 4 endpoints whose worst hold path starts at one of these ports
   * - ``hreadyout``, ``hrdata``, ``hresp`` (out)
     - hclk
     - 2.0 ns
     - +2294.9 ps
     - +194.5 ps

The sign-off also timed the TT corner, where every slack of the two tables above lies between its figures at SS and FF.

The stream sources run on the SoC's copy of clk_q and must keep it in phase with ``dac_frame``. The block has no flow control towards them: ``tready`` is high in every cycle outside the datapath reset, and a cycle without ``tvalid`` is taken as a zero sample. The AHB-Lite slave takes word transfers only. Its own registers answer with no wait state, and every datapath access waits on the clk_q bridge, typically 8 to 12 hclk cycles. Errors take the two-cycle ERROR response. The register map is in the interface specification.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - clk_f, the divided clocks and hclk
   * - shift
     - 1
     - 1
     - scan_clk at every clock root, through the test muxes

Both pins are static in each mode. A capture cycle (``test_mode`` 1, ``scan_en`` 0) is not among the constrained modes and its timing was not analysed. There are 18 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 2k and 2k+1 run through lane k, and chains 16 and 17 through the top's own registers. The scan flops are SDFH cells with inverting outputs, so a chain inverts where it ends on a QN output. A chain that passes from one clock tree to another does so through a DLLx1 lockup latch.

.. list-table:: Scan chains, 1.3 release run, build/lane/scan_chains.txt and build/stacker/scan_chains.txt
   :header-rows: 1

   * - chains
     - flops
     - lockup latches
     - inverting
   * - 0, 2, 4 to 14 (first chain of each lane)
     - 1,068
     - 1 (clk_h to clk_q)
     - no
   * - 1, 3, 5 to 15 (second chain of each lane)
     - 1,068
     - 0
     - no
   * - 16
     - 3,197
     - 2 (clk_f to clk_h, clk_h to clk_q)
     - yes
   * - 17
     - 3,198
     - 1 (clk_q to hclk)
     - yes

The two top chains, 3,197 and 3,198 flops, set the shift length. ``make scan-shift`` traces the inversion of each chain in the netlist and measures it in simulation, and both agree with the table. In the 1.3 release run it shifted a pattern through all 18 chains of the final netlists (``build/stacker/6_final.v`` and ``build/lane/6_final.v``) in 3,526 shift cycles, with no mismatch (SCAN SHIFT PASS). In shift mode the scan ports have 4.0 ns of scan_clk outside, in and out, and the tester must hold the functional inputs.

Power
-----

The block has one supply pair, VDD and VSS, analysed at 0.63 V (the SS corner). The SoC feeds the top's M9 mesh through the 23 VDD and 23 VSS straps listed with the pins, which the sign-off's static IR-drop analysis takes as ideal sources. The limit of 3% per rail is shared as 1% inside a lane and 2% from the feed points to the lane pins, since the two drops add.

.. list-table:: Power and static IR drop (estimates), workload run, functional mode at SS, 1.3 release run
   :header-rows: 1

   * - figure
     - value
   * - block power
     - 79.0 mW
   * - one lane
     - 3.30 mW
   * - one fakeram_256x64
     - 4.89 mW (0.89 mW from its Liberty and 4 mW from the specification)
   * - one fakeregfile_128x64
     - 4.64 mW (1.64 mW from its Liberty and 3 mW from the specification)
   * - the eight RAMs together
     - 38.1 mW (with the eight lanes, the 64.5 mW of macro power in the sign-off report)
   * - static drop in the top, VDD and VSS
     - 1.130% and 1.067% (limit 2%), worst at ``u_corr2/u_ram``
   * - static drop in a lane, VDD and VSS
     - 0.106% and 0.108% (limit 1%)
   * - sum of the two levels, VDD and VSS
     - 1.235% and 1.174% (limit 3%)

Estimates
---------

The kit's RAMs come with a typical timing view only, which the constraints derate by 10% each way at every corner. The following figures rest on it and are estimates:

- every path that starts or ends at a RAM pin. The RAM enables are driven from clk_q registers, and none of the 24 worst crossing paths in the crossing report of the 1.3 release run starts or ends at a RAM pin. Its worst clk_f to clk_q paths run from u_clocks registers to bridge registers, with +77.2 ps of setup slack at SS and +99.7 ps of hold slack at FF.
- the RAM arcs inside ``stacker_SS.lib``, ``stacker_TT.lib`` and ``stacker_FF.lib``, although no port path passes through a RAM
- the RAMs' power and so the block power and IR drop above, which take the RAMs' power from their Liberty and the specification's figures, not from a characterised view

The lanes' activity is taken from one lane's own workload run and applied to all eight, and the activity comes from a simulation without cell delays, so glitch power is not counted.

What was run
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - ``signoff run`` on the lane, and with ``--release``
     - SIGNOFF PASS, 26 checks, and 27 with ``--release``
     - 1.3 release run (the lane of the 1.2 release run)
   * - ``signoff run`` on the top
     - SIGNOFF PASS, 28 checks: setup +16.7 ps at SS, hold +5.2 ps at FF, clock pin slew at TT at most 37.6 ps
     - 1.3 release run
   * - ``signoff run --release`` on the top
     - SIGNOFF PASS, 29 checks
     - 1.3 release run
   * - flat timing of both levels (``make flat-timing``), func and shift at SS and FF, with the lane's exceptions, the ports against the reference pins of the top's sign-off, and the worst slack of each session judged
     - all 71 figures pass: every session's worst setup and hold non-negative (func +16.7 / +5.2 ps, shift +4,386.0 / +5.2 ps), all 24 crossing figures non-negative, insertion and skew within their targets (``crossings.rst``)
     - 1.3 release run
   * - scan shift through all 18 chains (``make scan-shift``)
     - SCAN SHIFT PASS, 3,526 shift cycles, 0 failing
     - 1.3 release run
   * - four-state reset simulation (``make four-state``)
     - FOUR STATE PASS
     - 1.3 release run
   * - clock phase after reset on the final netlists (``make clock-phase-netlist``)
     - CLOCK PHASE PASS: clk_h and clk_q rise in every lane on the clk_f edge of ``dac_frame``, 6,689 clk_f edges and 1,645 frames, 0 errors
     - 1.3 release run
   * - utilisation, channels, SLVT share, latency and IR drop (``make check-targets``)
     - 0 of 5 failed: lane 56.77%, channels at most 10.368 um with no cell, SLVT 4.17%, 12 clk_q cycles, 1.235% and 1.174%
     - 1.3 release run
   * - ``make handoff``
     - 20 files with sizes and hashes
     - 1.3 release run
   * - ``make signoff THREADS=12`` at commit e9f1d98, in the clone of the 1.3 release run
     - no stage ran again; SIGNOFF PASS on both levels, and flat timing, check-targets, four-state, scan shift and clock phase pass, with the same figures
     - 1.3 release run

The following were not run:

- ``make signoff`` from an empty build folder: the 1.3 release run kept the lane and the top through placement from the build folder of the 1.2 release run, since the content of their inputs had not changed
- the TT corner in flat timing
- timing of a capture cycle (``test_mode`` 1, ``scan_en`` 0)
- dynamic IR drop and electromigration limits
- crosstalk, which the flow does not analyse

Douala-IFS stacker specification
================================

The stacker takes eight complex antenna streams at 281.25 MS/s and places each in its own odd-stacked slot of a 2.25 GHz real IF. Slot k (k = 0 to 7) is centred at (2k+1) x 140.625 MHz and is 281.25 MHz wide, of which the antenna signal uses the central 200 MHz. The IF is delivered to a 4.5 GS/s DAC as four 12-bit samples per clk_f cycle. Each lane adds a pilot tone to its antenna stream, pre-cancels the leakage between its slot and its neighbours, and measures that leakage on a loop-back monitor stream. The top synthesises the IF with an inverse-FFT filter bank, adapts the neighbour taps and drives the DAC.

Ports, registers and the outcome of colliding requests are given in the Douala-IFS interface specification. The integration notes and the design review of the plan are documents of their own.

Levels and units
----------------

Two levels are implemented. ``lane`` is a hardened partition, instantiated eight times as ``u_lane0`` to ``u_lane7`` with no parameter override. ``stacker`` is the top. The sizing parameter is ``CANCEL_TAPS`` in ``ifs_pkg`` (2 to 4 accepted).

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - module
     - clock
   * - lane
     - stream inputs
     - ``lane_stream_in``
     - clk_q
   * - lane
     - pilot injector
     - ``lane_pilot``
     - clk_q
   * - lane
     - leakage canceller
     - ``lane_canceller``
     - clk_h
   * - lane
     - pilot correlator
     - ``lane_correlator``
     - clk_q
   * - lane
     - phase-calibration loop
     - ``lane_phase_loop``
     - clk_q
   * - lane
     - lane registers
     - ``lane_regs``
     - clk_q
   * - stacker
     - synthesis bank (inverse FFT and polyphase filter)
     - ``syn_ifft``, ``syn_polyphase``
     - clk_h
   * - stacker
     - DAC gearbox
     - ``dac_gearbox``
     - clk_f
   * - stacker
     - tap adaptation
     - ``tap_adapt``
     - clk_q
   * - stacker
     - pair controllers and calibration loader
     - ``pair_ctrl``
     - clk_q
   * - stacker
     - AHB-Lite slave and clock-domain bridge
     - ``ahb_slave``, ``ahb_bridge``
     - hclk, clk_q
   * - stacker
     - clocks and resets
     - ``clock_reset``
     - clk_f

Clock gates, clock muxes, synchronisers and memories are instantiated only through the wrappers in ``rtl/lib``.

Number formats
--------------

A complex sample is a 32-bit word with I in bits [31:16] and Q in bits [15:0], each a signed 16-bit integer. Taps and calibration coefficients use the same layout with 14 fraction bits, so 16384 is 1.0. In the formulas below, ``rnd(x, n)`` is ``(x + 2^(n-1)) >>> n`` (round half up by arithmetic shift), ``sat16`` and ``sat12`` clamp to the signed 16-bit and 12-bit ranges, and ``conj(a)`` is ``(a.I, sat16(-a.Q))``. Every clamp that changes a value counts one saturation event in the counter of its unit, so a counter can add several events in one cycle (a conjugate that clamps counts once a sample). The clamps of the tap adaptation are not counted. Arithmetic never wraps.

A complex product ``a * b`` is ``(a.I*b.I - a.Q*b.Q, a.I*b.Q + a.Q*b.I)``, computed exactly. Intermediate sums are exact, and only the rounding and clamping written in each formula change a value.

Data path
---------

Sample index
~~~~~~~~~~~~

The sample index i counts clk_q cycles of the datapath. Sample 0 is the first sample accepted after the datapath reset ends, and every lane accepts sample i at the same clk_q edge. Each lane accepts one sample per clk_q cycle on each stream. The stacker has no flow control towards its sources: ``ant_tready`` and ``mon_tready`` are high in every cycle outside the datapath reset. A cycle in which ``tvalid`` is low while ``tready`` is high is an underflow: the sample is taken as zero and the lane's underflow counter for that stream increments.

Pilot injector
~~~~~~~~~~~~~~

The 16 pilot tones lie a quarter of a tone spacing off the 16-point grid. Tone m (0 to 15) has the frequency (m - 7.75) x fs / 16, fs = 281.25 MHz, so that no tone's mirror image falls on another tone. Its phase in units of 1/64 of a cycle advances by ``(4m + 33) mod 64`` a sample.

The pilot tables hold ``cos_table[a] = round(32767 cos(2 pi a / 64))`` and ``sin_table[a] = round(32767 sin(2 pi a / 64))`` for a = 0 to 63. With the pilot amplitude A (``PILOT_AMP``, 0 to 32767) the pilot of tone m at sample n of a dwell is::

    phase = ((4m + 33) n) mod 64
    p.I   = rnd(A * cos_table[phase], 15)
    p.Q   = rnd(A * sin_table[phase], 15)

Dwell t of lane k injects tone ``(3t + k) mod 16``. The own and neighbour pilots seen in one monitor stream are then distinct tones, and none of them is a tone that the same lanes injected in the previous dwell. The injected sample is ``x'.I = sat16(x.I + p.I)`` and ``x'.Q = sat16(x.Q + p.Q)`` when ``CTRL.pilot_en`` is set, and ``x' = x`` otherwise.

Dwells have a length L = 256 x 2^``DWELL_SEL`` samples (256 to 65,536). Dwell t covers the samples t L to t L + L - 1, and n counts from 0 at the first sample of each dwell. The top keeps the dwell count and broadcasts the next dwell index on ``pil_dwell`` (changed at n = L/2) and the one-cycle strobe ``pil_dwell_end``, which is high in the clk_q cycle in which sample t L + L - 1 is on the stream inputs. A lane loads its dwell index only on the strobe, and its settings switch at the edge that accepts the first sample of the new dwell. After the datapath reset the dwell index is 0 and the first dwell starts with sample 0.

Settings that change the pilot schedule or the correlation windows take effect at the next dwell boundary: ``DWELL_SEL`` at the top, and the lane's ``CTRL``, ``PILOT_AMP``, ``LOOP_DELAY``, ``LOOP_MU`` and ``CORR_SHIFT``. The lane keeps an active copy of each, loaded at the dwell-end strobe, so that a dwell never mixes two settings. Software can then configure the datapath in one dwell and know the sample from which the new settings hold.

Neighbour exchange
~~~~~~~~~~~~~~~~~~

Each lane drives its injected sample x' on ``nbr_out_lo`` and ``nbr_out_hi`` (two copies of one register) and registers its own x' together with ``nbr_lo_in`` (lane k-1's x') and ``nbr_hi_in`` (lane k+1's x'). The top ties lane 0's ``nbr_lo_in`` and lane 7's ``nbr_hi_in`` to zero.

Leakage canceller
~~~~~~~~~~~~~~~~~

The canceller of lane k forms its output y from CANCEL_TAPS complex taps t_j and inputs s_j::

    s_0 = x'_k
    s_1 = x'_(k-1),  or conj(x'_0) in lane 0
    s_2 = x'_(k+1),  or conj(x'_7) in lane 7
    s_3 = conj(x'_k)
    y.I = sat16(rnd(sum over j of (t_j * s_j).I, 14))
    y.Q = sat16(rnd(sum over j of (t_j * s_j).Q, 14))

Tap 0 is the own tap. It carries the phase and gain calibration and is moved by the phase-calibration loop. Taps 1 and 2 cancel the leakage of the lower and upper neighbour. At the band edges the missing neighbour is replaced by the slot's own image. Tap 3 exists only with four taps and is the own image. After ``rst_n`` tap 0 is 1.0 (16384 + j0) and every other tap is zero, so the canceller passes x' unchanged.

Every change of a tap (a software write, a calibration load, a phase-loop step or an adaptation update) is written to the lane's shadow copy of that tap. All shadows become active together, I and Q together, for the first sample of the next dwell. The datapath's response to a tap change is therefore fixed by the dwell count alone, whatever the latency of the bus or the bridge that carried it. The canceller runs on clk_h and shares its multipliers over the two clk_h cycles of a sample.

Synthesis bank
~~~~~~~~~~~~~~

The top collects the eight lane outputs y_k of sample r and forms 16 real values ``v[p]``, p = 0 to 15, with the constants ``C[k][p] = round(2048 cos(pi (2k+1) p / 16))`` and ``S[k][p] = round(2048 sin(pi (2k+1) p / 16))``::

    v[p] = sat16(rnd(sum over k of (y_k.I C[k][p] - y_k.Q S[k][p]), 13))

This is the real part of an odd-frequency 16-point inverse DFT. The RTL may regroup the sums, for example by adding inputs that share a constant, as long as the integer result is exact. The polyphase filter then forms the 16 output samples of block r from the last four blocks of v with the prototype g (64 taps, 10 fraction bits, DC gain 16)::

    acc          = sum over l = 0..3 of g[16 l + p] v_(r-l)[p]
    out[16r + p] = sat12(rnd((-1)^r acc, 13))

Blocks before sample 0 are zero. The factor (-1)^r comes from the odd stacking, since the slot centres are odd multiples of half the sample rate of a block. A full-scale complex sine in one slot (``|y| = 32767``) gives a real output of about 1,024 peak. Note that ``C[k][0]`` is 2048 and needs 13 bits. The constants have 11 and 10 fraction bits, which keeps their error near -66 dB and -73 dB, below the 12-bit output's resolution, and halves the adders of the constant multipliers against 15-bit constants. The prototype is a Kaiser-windowed sinc (beta 5, cut-off at fs/2) rounded to integers. It attenuates the image of a slot at the centre of its neighbour by 53 dB, but only by 13 dB at the neighbour's band edge. Averaged over the in-band tones this image is -25.5 dB, falling from -18 dB at tone 3 to below -45 dB in mid-band. The canceller's taps are flat across the band, so they remove the flat coupling between slots of the analog path, and the prototype's frequency-dependent image is a limit of the short prototype that they cannot remove (the reference model reaches -26.6 dB with the best flat taps).

.. list-table:: Prototype g[16 l + p]
   :header-rows: 1

   * - l
     - p = 0 to 15
   * - 0
     - -1 -3 -6 -11 -17 -24 -33 -42 -52 -60 -66 -68 -66 -57 -41 -16
   * - 1
     - 19 63 118 183 257 338 425 516 607 695 778 853 916 966 1001 1018
   * - 2
     - 1018 1001 966 916 853 778 695 607 516 425 338 257 183 118 63 19
   * - 3
     - -16 -41 -57 -66 -68 -66 -60 -52 -42 -33 -24 -17 -11 -6 -3 -1

DAC gearbox
~~~~~~~~~~~

Block r leaves in four clk_f cycles. Cycle q (0 to 3) carries ``out[16r + 4q]`` on ``dac_data[11:0]`` up to ``out[16r + 4q + 3]`` on ``dac_data[47:36]``, in two's complement. ``dac_frame`` is high in the clk_f cycle that carries q = 0. It is the clk_f cycle that begins at the clk_f edge on which clk_h and clk_q rise. The gearbox's sample registers are held at zero until the datapath reset ends, so no stale sample reaches the DAC.

Latency
~~~~~~~

Latency is counted from the clk_q edge that accepts sample i to the clk_f edge at which the DAC register loads cycle q = 0 of block i. It is 12 clk_q cycles, within the fronthaul budget of 16.

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - register loads sample i at (clk_q cycles after acceptance)
   * - stream input register
     - clk_q
     - 0
   * - pilot injection and saturation (x', ``nbr_out_*``)
     - clk_q
     - 1
   * - neighbour exchange register
     - clk_q
     - 2
   * - canceller, six clk_h stages (last stage y)
     - clk_h
     - 2.5 to 5
   * - lane output register (``syn_data``)
     - clk_h
     - 5.5
   * - spine input register
     - clk_h
     - 6
   * - inverse FFT (v), six clk_h stages
     - clk_h
     - 9
   * - polyphase filter, four clk_h stages
     - clk_h
     - 11
   * - DAC register, cycle q = 0
     - clk_f
     - 12

``syn_data`` therefore changes at the clk_h edge in the middle of a clk_q cycle and holds y for two clk_h cycles, and the top samples it at the clk_h edge that coincides with a clk_q edge. This gives the lane-to-top path a whole clk_h period.

Pilot correlator
~~~~~~~~~~~~~~~~

The monitor stream returns each pilot after the loop delay D of the DAC, optics and receive path (``LOOP_DELAY``, in samples, at most L - 32). The correlator window of dwell t covers the monitor samples t L + D to t L + D + L - 1. Within it, w counts from 0, and the first 16 samples (w < 16) are not accumulated. For each tap j the correlator accumulates the monitor sample u against a unit reference e_j of tone m_j::

    phase_j = ((4 m_j + 33) w) mod 64
    e_j     = (cos_table[phase_j], sin_table[phase_j])
    c_j.I   = sat32(c_j.I + rnd(u.I e_j.I + u.Q e_j.Q, 15))
    c_j.Q   = sat32(c_j.Q + rnd(u.Q e_j.I - u.I e_j.Q, 15))

that is ``c_j += rnd(u * conj(e_j), 15)``. The references are the injected pilots delayed by D, so the phase of the delay cancels. Tap 0 uses the lane's own tone m = (3t + k) mod 16, tap 1 the lower neighbour's tone (3t + k - 1) mod 16 and tap 2 the upper neighbour's (3t + k + 1) mod 16. An image tap (tap 1 in lane 0, tap 2 in lane 7, and tap 3) uses the conjugate own pilot, e_j = conj(e_0), with m_j = m.

The window of dwell t uses the settings active in dwell t, including ``CTRL.corr_en``, ``CTRL.loop_en``, ``LOOP_MU`` and ``CORR_SHIFT`` for its dump and phase-loop step, which happen in dwell t + 1. The window of dwell t ends where the window of dwell t + 1 starts, at (t + 1) L + D of dwell t + 1, so a change of ``LOOP_DELAY`` moves the end of the previous window. ``LOOP_DELAY`` should only be changed while ``CTRL.corr_en`` is clear, and both lanes of a pair must have the same value, since their dumps follow one fixed schedule. Accumulators start at zero in each window. When ``CTRL.corr_en`` is set, the lane dumps its CANCEL_TAPS words after the last sample of the window, one a cycle in tap order, on ``cor_wdata`` (I in [63:32], Q in [31:0]), ``cor_waddr = {j, m_j}`` and ``cor_wen``. ``cor_wen`` of lane 2p is first high five clk_q cycles after the cycle that carries the window's last monitor sample, and that of lane 2p+1 CANCEL_TAPS cycles later, so the two lanes of a pair never write together.

Phase-calibration loop
~~~~~~~~~~~~~~~~~~~~~~

At each dump, when ``CTRL.loop_en`` and ``CTRL.corr_en`` are both set, the lane compares the own word c_0 of tone m with its reference value ``REF[m]`` (``r``, 16-bit complex, scaled as an average pilot response) and moves tap 0 by one step of 2^-``LOOP_MU``::

    n      = (sat16(c_0.I >>> CORR_SHIFT), sat16(c_0.Q >>> CORR_SHIFT))
    e      = n * conj(r)
    sp     = sign(e.Q)                              (-1, 0 or +1)
    sg     = sign(n.I^2 + n.Q^2 - r.I^2 - r.Q^2)
    d.I    = (sg t_0.I - sp t_0.Q) >>> LOOP_MU
    d.Q    = (sg t_0.Q + sp t_0.I) >>> LOOP_MU
    t_0    = (sat16(t_0.I - d.I), sat16(t_0.Q - d.Q))

A positive sp means the response leads its reference, and the step turns tap 0 back. A positive sg means it is too large, and the step shrinks tap 0. ``CORR_SHIFT`` is set by software to log2(L), so n is the average response over the window. The loop tracks phase and gain around the value last loaded from the calibration table. The new tap 0 takes effect like any tap load. The step reads c_0 and ``REF[m]`` in the fourth clk_q cycle after the cycle that carries the window's last monitor sample, and it reads and writes tap 0's shadow in the twelfth. ``LOOP_MU`` is usable from 1 to 13. At 0 a step moves tap 0 by its whole value, and above 13 the shift, which rounds down, leaves a tap 0 of magnitude 1.0 without a step in some directions. ``REF`` must be written before ``CTRL.loop_en`` is set, because with ``REF[m]`` at its reset value of 0 every step shrinks tap 0, and at ``LOOP_MU`` 0 the first step zeroes it. The loop never moves a tap 0 of zero, so software restores it with a tap write or a calibration load.

Tap adaptation
~~~~~~~~~~~~~~

A lane pair's adaptation sweep starts in the clk_q cycle after the last write of a burst of the pair's dump writes, if ``CTRL.adapt_en`` is set in that cycle. It reads the correlation RAM and updates taps 1 to CANCEL_TAPS - 1 of both lanes. For lane k and tap j it sums over the tones m = 3 to 13, which lie inside the ±100 MHz antenna band, and skips a tone whose word or normalising word has not been written since ``rst_n``::

    b      = own word c_0 of tone m        (neighbour taps)
           = own word c_0 of tone 15 - m   (image taps)
    s      = max(0, msb(max(|b.I|, |b.Q|)) - 14)
    b'     = (b.I >>> s, b.Q >>> s)
    a'     = (sat16(a.I >>> s), sat16(a.Q >>> s))    a = word of tap j, tone m
    q      = (rnd(a' * conj(b'), 15))
    g      = sum over the tones of q
    delta  = rnd(g * cal_k, 15 + ADAPT_MU)
    t_j    = (sat16(t_j.I - delta.I), sat16(t_j.Q - delta.Q))

msb(x) is the position of the highest set bit (msb(0) is taken as 0). The shift by s brings the own word to 15 bits, so q is the ratio of the two words scaled by ``|b'|^2 / 2^15``, which lies between 2^13 and 2^16. The normalisation removes the per-tone phase of the analog path (its magnitude is only coarse, which scales the step size of each tone by up to eight). The image tap's word lies at -f, so it is normalised by the own word of tone 15 - m, which lies within half a tone spacing of -f. The product with the lane's calibration coefficient cal_k (the value last sent on ``cal_data``, 1.0 after ``rst_n``) keeps the update stable whatever the phase of the own tap. ``ADAPT_MU`` (0 to 15) sets the step. The loop is a delayed LMS, since a sweep sums words up to 15 dwells old, and it is stable for ``ADAPT_MU`` of 6 and more. In the reference model's closed loop, 4 diverges, 5 oscillates and 6 settles in about 22 dwells. The update of a tap reads its lane's cal_k ten clk_q cycles before the cycle in which it writes the tap's copy, and it reads ``ADAPT_MU`` in four cycles, for the rounding of I and Q eight and seven cycles before that cycle and for the scaling of I and Q in the cycle before it and in that cycle. A write of ``ADAPT_MU`` between those reads gives that one update a step rounded for one value and scaled by the other, and a calibration load during a sweep gives each tap's update the old or the new coefficient.

The phase loop's t_0 and the adaptation's t_j are the latest values, that is the shadows. The sweep is a read-modify-write of the top's copy of each tap, followed by a tap load into the lane's shadow. Its RAM reads yield to AHB reads of the correlation RAM, each of which delays it by one cycle. A burst that ends during a sweep starts one more sweep in the cycle after that sweep's last RAM read, if ``CTRL.adapt_en`` is set then, and several such bursts start only one. A burst that ends while ``CTRL.adapt_en`` is clear and no sweep runs is never swept. A lane whose ``corr_en`` is clear still has its taps updated from its older words when the other lane of its pair dumps. The sweep reads lane 2p, then lane 2p+1, taps 1 upwards and tones 3 to 13, and for each tone the own word and then the tap word, so the own words are read again for each tap. Each read returns the word as it is in the RAM in its cycle, so a dump burst that meets a sweep gives each read the old or the new word. The sweep runs on one multiplier per pair. With its tap loads it takes at most 60 + 100 (CANCEL_TAPS - 1) clk_q cycles after the dump when no other request meets it (160 at two taps), so with ``LOOP_DELAY`` at most L - 192 at two taps the updates of the window of dwell t become active at the start of dwell t + 2, as do the phase loop's. Three and four taps need a longer dwell or a shorter delay in the same proportion.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - word
   * - ``u_corr0`` to ``u_corr3``
     - fakeregfile_128x64, two-port
     - correlations of lanes 2p and 2p+1, address {slot bit, tap (2 bits), tone (4 bits)}
     - I in [63:32], Q in [31:0]
   * - ``u_cal0`` to ``u_cal3``
     - fakeram_256x64, single port
     - calibration of antennas 2p and 2p+1, 256 temperature and carrier entries
     - antenna 2p in [31:0], antenna 2p+1 in [63:32]

The memories run on clk_q and sit behind wrappers in ``rtl/lib`` with models of the project's own. Their contents are not cleared by any reset and are undefined at power-up. Each correlation word has a written flag in flops, cleared by ``rst_n`` and set by the dump. The calibration loader runs only after software has written ``CAL_INDEX`` or ``CAL_RELOAD``, so an unwritten calibration entry is never sent unless software asks for it. Every RAM enable is gated by the clk_q reset register ``rst_q`` and the clk_q reset synchroniser (see Resets).

Calibration loader
~~~~~~~~~~~~~~~~~~

A write of ``CAL_INDEX`` or ``CAL_RELOAD`` makes each pair controller read entry ``CAL_INDEX`` of its calibration RAM and send each lane its coefficient on ``cal_data`` with ``cal_load``. ``cal_load`` is high in the sixth clk_q cycle after the edge at which the bridge performs the write, whatever other requests are pending. The lane sets tap 0 to the coefficient, and the top keeps it as cal_k for the tap adaptation.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - definition
   * - clk_f
     - port ``clk_f``, south edge
     - 0.8889 ns
     - clock on the port
   * - clk_h
     - divide-by-2 of clk_f
     - 1.7778 ns
     - generated clock on the output of the buffer after the divider flop
   * - clk_q
     - divide-by-4 of clk_f
     - 3.5556 ns
     - as clk_h
   * - hclk
     - port ``hclk``, west edge
     - 5.0 ns
     - clock on the port, asynchronous to the others
   * - scan_clk
     - port ``scan_clk``, east edge
     - 10.0 ns
     - shift mode only

Divider
~~~~~~~

The divider has two plain clk_f flops, ``div_h`` and ``div_q``. ``div_h`` toggles on every clk_f edge and ``div_q`` toggles on the edges at which ``div_h`` rises, so the state runs {h, q} = 00, 11, 01, 10, 00 and both divided clocks rise on the same clk_f edge. The clk_f reset stops the divider as an aligning sync pulse does (below): ``div_h`` is forced low and ``div_q`` keeps its value only from state 11, so the divider reaches 00 within two clk_f edges, by way of 01 from 11, and clk_q keeps its two high clk_f cycles. A four-state simulation therefore starts from a known phase, and the clocks stop low at a clk_f edge with no short pulse. They are not on a scan chain. Each divider output drives a clock buffer, and the generated clocks are defined at those buffers' outputs. In test mode a clock mux at each root (clk_f, clk_h, clk_q, hclk) selects scan_clk.

``dac_frame`` is a clk_f register that is high in the cycle that follows each clk_f edge at which the divider goes from 00 to 11.

Alignment to the converter
~~~~~~~~~~~~~~~~~~~~~~~~~~

``dac_sync`` is captured by one clk_f flop. A pulse captured while ``rst_n`` is asserted, or up to the third clk_f edge after it rises, is ignored, because the reset still holds the divider. At the fourth edge the outcome depends on where ``rst_n`` rises against clk_f. A sync pulse captured later in the datapath reset sets the divider phase: from the capture edge the divider's next state is forced to 00 wherever its natural next state has q = 0, and it is held at 00 until the fourth clk_f edge after the capture edge, at which both clocks rise. This only lengthens low phases, so no short pulse appears. The sync pulse also restarts the reset stretcher. dac_frame is thereafter high in the cycle that begins four clk_f edges after each edge that captures an aligned sync pulse. Every clk_f edge that captures ``dac_sync`` high counts as a pulse.

Outside the datapath reset ``dac_sync`` changes no clock. A pulse captured at an edge E is aligned if the divider rises at edge E + 4, and a pulse that is not aligned sets the sticky flag ``SYNC_STATUS.misaligned``. Realigning a running datapath would cut a clk_q cycle short while its paths are timed at the full period, so the converter must instead assert ``rst_n`` and repeat the sync pulse.

Clock budget
~~~~~~~~~~~~

The clk_f domain at the top is small (dividers, gearbox, DAC registers, sync input, reset logic) and is placed beside the clk_f pin. The top's clock distribution is built by ``flow/scripts/stacker_trunk.tcl`` rather than by the tree builder, because the builder balances neither gated branches nor a lane pin against a register, and its trees below the first trunk put three buffer levels under every top register.

clk_h and clk_q are built as a matched pair with the same cells at the same places, 6 um apart. Each leaves its test mux into a root buffer beside the mux, which drives a balanced tree on one row of the spine 10 um below the lanes: two quarters, four pairs and eight taps, one tap under each lane's clock pins. The tap drives its lane's pin and, for clk_q, the RAMs of its strip. The top's registers are split into strips by the nearest tap and, within a strip, into groups of at most 24 by position; a group whose box overlaps a RAM is split again, so that no leaf wire runs round a RAM. Each group has one leaf buffer at its centre, and at most ten leaves hang on a branch buffer that the pair drives, so that a top register sees the same number of stages (root, quarter, pair, branch, leaf) wherever it lies. The clock gate of each tap-adaptation engine is copied once for every group of its registers, and each copy takes a leaf buffer's place. The trunk is routed at the default width, since the global router did not finish with a rule of twice the width and spacing on it. The detailed router left its nets on M4 and M5 at up to 1.6 times their span, so the top's second ECO round routes every clk_h and clk_q net from the test mux down to the leaves, gate copies, taps and RAM pins again on M6 and M7 (12 ohm/um against 20), in a global route of those nets alone. clk_f takes one root buffer beside its mux and one level of leaf buffers, the 50 DAC port registers in leaves of their own, and the two divider flops hang on the mux output. The second ECO round measures the clk_f arrivals on a full extraction and delays what clocks early. The clk_f registers whose paths reach the tready outputs (``u_clocks/rst_f`` and ``u_clocks/u_rst_sync/rst_n_sync``), found through those ports, hang on the clk_f root buffer through BUFx2 of their own, added one at a time until they stand within 40 ps of the clk_f mean (the port skew is 44 ps) and within 76 ps of the latest clk_f register. The leaves whose registers clock more than 40 ps before the mean (those of the u_clocks registers beside the root buffer, whose partners in the gearbox lie 140 um away) take BUFx2 on their input by the same rule. The DAC port registers and the dividers are left out, as in the skew figure. On the layouts of release 1.0 (commit a449733) and of the 1.1 release run the rule gives four buffers to each reset register and three to each of the two u_clocks leaves. Any clock leaf whose sinks read more than 62 ps of slew at SS takes the next larger buffer, since the 60 ps limit at TT stands at about 64 ps at SS. hclk's root runs from the mux at the west pin through repeaters at most 80 um apart, the last at the centre of the leaf buffers of the largest group of hclk registers (the AHB slave's, at 320 to 360 um). The hclk registers are split into regions wherever two neighbours along x lie more than 80 um apart, and each region's registers take leaf buffers by the rule below. A smaller region (the slave's write-data registers, which the placer puts beside the hwdata pins at the west edge) hangs on a branch buffer at the centre of its leaves, fed from the repeater or mux nearest to it, behind BUFx2 added one at a time at the clock-tree stage until its registers' mean arrival lies as near that of the largest region as BUFx2 steps allow at the worse of SS and FF, so that hclk keeps one insertion delay. Each quarter drives its two pair buffers, which carry the register branches and RAM buffers, and two lane-pair buffers beside them, which carry only the taps of two lanes, so that both clocks reach every lane pin through the same four cells with the same loads (at the clock-tree stage of the third pass the eight lane pins of each clock lie within 1.3 ps, clk_q 4 ps after clk_h). A leaf buffer or gate copy takes at most 24 (gate copies 16) registers within 40 um.

.. list-table:: Insertion budget at SS, in ps, with the clock-tree stage's figures at SS and FF
   :header-rows: 1

   * - stage
     - budget at SS
     - cumulative
     - at SS (clk_h / clk_q)
     - at FF (clk_h / clk_q)
   * - clk_f pin and test mux
     - 35
     - 35
     - 32
     - 19
   * - divider flop, inverter and divider buffer
     - 125
     - 160
     - 138 / 137
     - n/a
   * - clk_h or clk_q test mux
     - 30
     - 190
     - 163 / 164
     - 95 / 102
   * - root buffer and its run up to the trunk row
     - 30
     - 220
     - 189 / 191
     - 113 / 120
   * - quarter (125 um)
     - 70
     - 290
     - 255 / 258
     - 165 / 173
   * - pair (62 um)
     - 35
     - 325
     - 288 to 292 / 293 to 296
     - n/a
   * - tap, lane clock pins
     - 35
     - 360
     - 317 to 329 / 325 to 336
     - 207 to 219 / 219 to 229
   * - branch and leaf buffer or gate copy, top registers
     - 60
     - 385 (limit 420)
     - 331 to 364 / 344 to 383
     - 216 to 244 / 226 to 261
   * - lane tree (lane view, 124 to 148 for clk_h, 203 to 240 for clk_q)
     - 250
     - 610 at lane registers (limit 700)
     - 441 to 477 / 528 to 576
     - n/a
   * - clk_f root buffer and leaf, DAC port registers
     - 85
     - 85
     - 87
     - 63
   * - clk_f root buffer and leaf, other clk_f registers
     - 110
     - 110 (limit 350)
     - up to 126
     - up to 92

The SS figures are those of the clock-tree stage of the top at commit 1ba4550, on the placement estimate, and the FF figures those of the trial on the previous placement (runs/clock-distribution.rst), where the routed figures are recorded as they come. The cumulative budget at the top registers leaves 35 ps for routing and extraction, which grew the trunk of the earlier tree by up to 120 ps where its nets were routed at the default width through the band where the lane buses leave their pins.

Skew limits are 80 ps per domain at the top and 100 ps across the flops of all eight lanes. The top registers of one domain spread over the leaf and branch loads, about 35 ps for clk_h and 40 ps for clk_q with the gate copies last. The lane pins of one clock match within 15 ps, which leaves 85 ps for each lane's own tree (24 ps for clk_h and 37 ps for clk_q in the lane view). The lane pins are one leaf stage earlier than the top registers, so lane registers clock about 150 ps (clk_h 100 ps, clk_q 200 ps) after the top registers that feed them. The divider inverters are sized up (INVx3), so clk_q, whose inverter also drives the divider logic, reaches its taps within 10 ps of clk_h.

Crossings between clk_f, clk_h and clk_q are timed as ordinary synchronous paths, with no false path or clock group. The unshared clock path of a clk_q to clk_h crossing inside a lane is about 280 ps at SS, so its 5% OCV and the pin mismatch are covered in the lane's constraints by a hold uncertainty of 45 ps between clk_q and clk_h. Flat timing, which keeps that uncertainty and adds the real arrivals with their derates, reads such a crossing's hold lower than the lane alone by the late arrival of its capture pin less the early arrival of its launch pin, after the common pessimism at the clk_f mux is removed. The table gives that difference per lane, from ``make flat-lane-pins`` on the release layout of commit a449733. The lane's ECO stages therefore repair its crossings under 95 ps of hold uncertainty, 50 ps over the SDC's 45 ps: the worst difference at FF (43.1 ps) and 7 ps for a rebuilt top. At SS the difference reaches 60.6 ps, but the same paths have over 140 ps of hold there. The margin stands only on the crossings, and the rest of the lane's hold is repaired to 5 ps, with a second round on a full extraction of the first (``flow/scripts/lane_round.tcl``).

.. list-table:: Crossing hold lost at the top, in ps, flat timing at commit a449733 (late capture pin minus early launch pin, less 3.5 ps at FF and 6.0 ps at SS of common pessimism)
   :header-rows: 1

   * - lane
     - clk_q to clk_h at FF
     - clk_h to clk_q at FF
     - clk_q to clk_h at SS
     - clk_h to clk_q at SS
   * - ``u_lane0``
     - 34.2
     - 32.4
     - 45.7
     - 52.8
   * - ``u_lane1``
     - 34.3
     - 32.7
     - 45.9
     - 53.2
   * - ``u_lane2``
     - 35.3
     - 33.1
     - 46.2
     - 54.2
   * - ``u_lane3``
     - 30.1
     - 39.6
     - 41.3
     - 60.6
   * - ``u_lane4``
     - 43.1
     - 23.9
     - 55.4
     - 43.9
   * - ``u_lane5``
     - 41.7
     - 26.0
     - 54.0
     - 45.9
   * - ``u_lane6``
     - 39.5
     - 26.7
     - 53.3
     - 45.0
   * - ``u_lane7``
     - 38.6
     - 27.7
     - 52.4
     - 46.0

Lane flops clock about 200 ps after top flops. Top-to-lane buses (``tap_data``, ``tap_sel``, ``cal_data``, ``cfg_addr``, ``cfg_wdata``, ``pil_dwell``) are therefore written with a one-cycle load strobe and held stable for two clk_q cycles either side of it, and every lane flop that captures them is enabled only by that strobe. They carry a multicycle path of setup 2 and hold 2, whose protocol the testbench asserts. The strobes are single-cycle paths. The neighbour nets join flops of two lanes up to 100 ps apart and cannot be buffered in the channel, so the lane constrains the minimum input delay of ``nbr_lo_in`` and ``nbr_hi_in`` to cover that skew and inserts the hold delay itself.

DAC port
~~~~~~~~

The DAC port is timed against the clk_f pin. Of the 888.9 ps period, 578 ps belongs to the converter and 26.7 ps is uncertainty, which leaves 284 ps for insertion, clock-to-output and wire. The budget is 5 ps for the pin's driver, 115 ps of insertion, 60 ps of clock-to-output and 40 ps for the output buffer and wire, 231 ps with 5% OCV. The 49 output flops, the sync flop and their buffers are SLVT and lie within 20 um of their pins. ``dac_sync`` takes hold buffers for its zero minimum delay. These 50 port registers (synthesis merges ``dac_frame`` with ``u_clocks/quarter[1]``, whose next state it shares) clock on leaves of their own about 60 ps before the gearbox and reset registers, so the sign-off configuration lists them under ``[[timing.offset]]`` and the flat clk_f skew figure leaves them out with the dividers. Placing the gearbox beside them was tried in the third pass and dropped, since its 192 bus wires from the synthesis bank raised the global-route overflow from about 2,000 to 8,995.

Floorplan
---------

The outline follows from the lane's cell area and the data flow. Both levels are sized by ``flow/scripts/lane_floorplan.tcl`` and ``flow/scripts/stacker_floorplan.tcl`` from the synthesised netlist, so the figures below are those of the current synthesis.

Lane
~~~~

The lane's synthesised cells, with each flop counted at the size of its scan flop, take 4,956 um2. The clock tree and hold repair are allowed 3%, and the core is sized for 58% utilisation after them, which gives 8,800 um2. The core keeps the plan's aspect ratio of 43 to 147, so that eight lanes and the spine keep the top near 2:1, and comes to 50.76 x 173.61 um inside a die of 51.84 x 174.69 um. Stream pins lie on the north edge, the neighbour pins on the west (``nbr_out_lo``, ``nbr_lo_in``) and east (``nbr_out_hi``, ``nbr_hi_in``) edges, and every other pin on the south edge. The lane routes on M1 to M6, with M1 rails and M5 and M6 straps.

Top
~~~

The eight lanes stand R0 in one row along the north edge of the core, lane 0 at the west, at a pitch of 62.208 um (a whole number of M5 tracks and sites), which leaves channels of 10.37 um. The channels are placement blockages. The core is therefore 7 x 62.208 + 51.84 = 487.30 um wide. The spine below the lanes holds the top's own cells and the eight RAMs. Its height is the larger of 55.08 um and the area of the top's cells (9,380 um2 with scan flops, plus 3%, at 58%) and of the RAMs with their keep-outs (5,400 um2) over the core width, which is 45 um, so the spine is 55.08 um. The lane row and spine take 487.30 x 229.77 um and the die is 497.72 x 240.57 um (2.07:1). The core is 5.2 um inside the die on the west, south and east, and reaches 1.08 um short of the north edge: the 16 rows above the lanes (8 after the lanes' 2 um halo) hold only the stream inputs' port buffers, under their pins. With the core ending at the lanes, as planned first, such a buffer could stand only south of the lanes, 180 um from its pin each way, and 359 of them broke the slew limit in the second pass; a port joined straight to its lane pin fails the sign-off's rule of a buffer at every port. The core is 487.30 x 234.09 um.

In the spine, each pair's two RAMs sit under lanes 2p and 2p+1 with their pins facing the logic that uses them, the AHB slave and bridge lie at the west end, the synthesis bank and the tap adaptation at the centre, and the clk_f domain at the south centre beside the ``clk_f`` pin. Stream pins stand on the north edge directly above each lane's own pins, the DAC port with ``clk_f`` and ``rst_n`` at the south centre, AHB-Lite on the west edge and the test pins on the east edge. The top routes on M1 to M7 and adds M7 straps over the lanes and an M8 and M9 mesh.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the revision of this section. The outline that it gives is fixed with it:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - derived from
   * - ``lane``
     - 51.84 x 174.69 um
     - 50.76 x 173.61 um
     - 4,956 um2 of synthesised cells at scan-flop size, plus 3%, at 58%
   * - ``stacker``
     - 497.72 x 240.57 um (2.07:1)
     - 487.30 x 229.77 um
     - eight lanes at a pitch of 62.208 um over a 55.08 um spine

The routed lane of the first sign-off reached 5,169 um2 of cells (59.3% with its tap cells), because hold repair in shift mode added 1,557 buffers on the bus inputs; with those checks disabled by proof it came to 58.01%. The third sign-off repaired the clk_h/clk_q crossings and func hold with more margin for flat timing and stood at 5,111 um2 of cells, 58.64% with its taps, above the 58% the outline assumes. The lane now keeps that margin on its crossings alone, repairs the rest of its hold to 5 ps with a second round on a full extraction, and gives logic gates with at least 700 ps of setup at SS the next smaller cell after its clock tree (``flow/scripts/lane_downsize.tcl``, 120 um2), which brings it under the target (``runs/lane-area.rst``). After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in ``runs/``, and the outline changes only with a new derivation here. The changes made after freeze are recorded in ``runs/post-freeze-rtl.rst``, and none of them moves the outline or the latency:

- RAM enables. They were gated by the datapath reset from a clk_f register, so each enable was a clk_f to clk_q crossing, which failed hold at FF by 135 ps and setup at SS by 8 ps in the flat timing of the first routed top (``runs/stacker-cts.rst``, ``runs/signoff-stacker.rst``). They are now gated from clk_q registers, as described under Resets.
- ``ant_tready`` and ``mon_tready``, and the lanes' ``rst_n``. Tready came from ``rst_q`` through its fanout tree and the lanes' own tready outputs, and missed the 1.6 ns output budget by 158 ps at SS in the first sign-off run of the top. The same net, ``rst_q`` across the die into every lane, failed the clk_q to clk_h setup of the flat timing by 106 ps (``u_clocks/rst_q`` to ``u_lane0/u_canceller/reset_h``, ``runs/crossings.rst``). Each lane now takes its ``rst_n`` and its pins' tready from a clk_q flop of its own, which can be placed beside its pins.
- Divider stop. The reset testbench found that ``rst_n`` stopping the divider at 11 cut that clk_q high phase to one clk_f cycle (check ``stop_pulse`` in ``reset_tb``), against the rule that the clocks stop with no short pulse. The reset now stops the divider as an aligning sync pulse does, by way of 01 (see Divider).
- Inverse FFT stage 2. The paths from the phase flop ``u_ifft/second_half`` to ``w_r`` and ``z_r`` failed setup at SS by 55 ps in the same run, because the phase flop drove about 300 loads through buffer trees ahead of the stage 2 adders. The stage 2 operands are now selected for the next cycle's phase and loaded into the stage 1 registers, so the phase flop's load tree ends at a register.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - minimum length
     - behaviour
   * - ``rst_n``
     - clk_f, clk_h, clk_q and every lane
     - 3 ns (three clk_f periods)
     - asserted asynchronously into the clk_f and clk_q synchronisers, released through the clk_f synchroniser and two further clk_f flops
   * - ``hresetn``
     - hclk
     - two hclk rising edges
     - synchronous to hclk, used directly by the AHB slave

The clk_f reset synchroniser is cleared asynchronously by ``rst_n``. Its output is registered by two more clk_f flops without asynchronous clear, and the second of them drives the divider reset and the stretcher. A change of the synchroniser's output inside a clk_f edge's window can therefore never reach the divider flops. While ``rst_n`` is asserted the dividers stop low. After release a stretcher keeps the datapath reset (``rst_f``) asserted for 16 clk_q cycles of running clock, longer than any datapath pipeline, so every stage holds zero when it ends. The datapath reset is released to the clk_q and clk_h registers at a clk_q edge.

.. list-table:: Datapath reset registers
   :header-rows: 1

   * - register
     - clock
     - loads
     - drives
   * - ``u_clocks/u_rst_sync``
     - clk_f
     - cleared by ``rst_n``, released after two clk_f edges
     - the two plain clk_f stages, the tready gating, ``dp_reset``
   * - ``u_clocks/rst_f``
     - clk_f
     - set by the second plain stage, cleared by the stretcher
     - the gearbox, ``rst_h``, ``rst_q``, ``lane_rst_n``, the tready gating, ``dp_reset``
   * - ``u_clocks/rst_h``
     - clk_h
     - ``rst_f``
     - the synthesis bank
   * - ``u_clocks/rst_q``
     - clk_q
     - ``rst_f``
     - the top's clk_q logic, the RAM enables, ``dp_reset``
   * - ``u_clocks/u_rst_sync_q``
     - clk_q
     - cleared by ``rst_n``, released after two clk_q edges
     - the RAM enables
   * - ``lane_rst_n[k]`` (``g_ready[k]``)
     - clk_q
     - ``rst_f``
     - lane k's ``rst_n``, ``ant_tready[k]`` and ``mon_tready[k]``

Because the clocks stop before ``rst_f`` is set, ``rst_q`` sees a reset only at the first clk_q edge after the clocks restart. Every RAM enable is therefore gated by ``rst_q`` together with the clk_q reset synchroniser, which is cleared by ``rst_n`` and released two clk_q edges after the restart. No RAM access takes place from the assertion of ``rst_n`` until ``rst_q`` ends the datapath reset, and every enable path starts at a clk_q register.

``dp_reset`` is the OR of the clk_f synchroniser's output, ``rst_f`` and ``rst_q``. It holds the bridge's requests and reaches the AHB slave through the clk_f flop ``dp_reset_flag``.

``ant_tready[k]`` and ``mon_tready[k]`` are driven by the flop ``lane_rst_n[k]``, one for each lane, which loads the inverse of ``rst_f`` at the same edges as ``rst_q``. It therefore equals the lane's ``rst_n`` at every clk_q edge, and the lane takes a sample at every edge that ends a cycle in which tready is high. The flop is gated by the asynchronously asserted clk_f part of the datapath reset (the clk_f synchroniser's output and ``rst_f``), so ``ant_tready`` and ``mon_tready`` are forced low by the asynchronously asserted datapath reset, and no stream transfer is accepted while clk_q is held or a lane is in reset. The gating ends one clk_f cycle before ``lane_rst_n`` rises, so tready rises only at the clk_q edge at which ``rst_q`` is released.

Registers use synchronous resets, since no ASAP7 scan flop has an asynchronous one. Only the synchronisers and the tready gating use the asynchronous assertion. The clock-gate wrapper ORs its domain's reset into the enable, so a gated register is clocked while its reset is asserted. Configuration lives in the clk_q domain and is cleared by ``rst_n`` only.

A reset of one domain alone does the following.

- ``rst_n`` alone clears the datapath, its configuration, the taps and the written flags. The AHB slave keeps answering its own registers. A pending datapath access ends with a two-cycle ERROR response, and new datapath accesses get ERROR until the datapath reset ends. The clk_q side ignores a request that was already high when its reset ended.
- ``hresetn`` alone clears the AHB slave and the hclk side's request flag. The datapath keeps streaming with its configuration. A request that the clk_q side has already seen completes once, and its acknowledge is never taken for a later request (below).

``hresetn`` must be released synchronously to hclk (it is timed like the other AHB inputs). The slave uses it as a synchronous reset with no release synchroniser, so a transfer in the first cycle after release is accepted.

The bridge is the only handshake whose two sides are reset apart. Its clk_q side answers a request from its own synchronised copy, which lags the request by up to three clk_q edges, so after ``hresetn`` has cut a request the clk_q side can still acknowledge it, and that acknowledge reaches the slave up to four clk_q cycles and two hclk cycles after the request fell. With ``hresetn`` at its minimum length, the slave's next request can already be high by then. Each request therefore carries a sequence bit (``req_seq``), which alternates from one request to the next, is kept through ``hresetn`` and is cleared while the slave shows the datapath reset, and the clk_q side acknowledges on the wire of that bit (``ack[1:0]``). The slave starts a request only when both synchronised acknowledges read low and completes it only on the acknowledge of its own bit. A late acknowledge of the cut request comes on the other wire and is ignored, and the clk_q side withdraws it once it sees the request low, which stays low for at least three hclk cycles (the two reset edges and the address phase) after ``hresetn``. The new request is then taken and answered with its own data, at every phase of hclk against clk_f, and the minimum length of ``hresetn`` has to cover no handshake. An acknowledge cut by ``rst_n`` is cleared with the clk_q side, and the slave raises no request while it shows the datapath reset, which lasts at least 16 clk_q cycles.

Modes
-----

``func`` has ``test_mode`` = 0 and ``scan_en`` = 0. ``shift`` has both at 1, with every register clocked by scan_clk. There are 18 scan chains, two in each lane (lane k holds chains 2k and 2k+1) and two in the top. Each chain is ordered within one clock tree or crosses between trees through a lockup latch, and no chain ends on a synchroniser's first stage. The divider flops are not on a chain.

Verification
------------

The reference model (``model/``) computes every formula above bit for bit and writes the testbench's vectors into ``tests/cases/``. The self-checking testbench (``tb/``) compares every DAC sample with the model and prints the figures ``dac_samples_per_cycle``, ``latency_q_cycles`` and ``stall_cycles``.

Resets
~~~~~~

The resets are verified by a second testbench, ``reset_tb`` (``tb/reset_tb.sv``, with the checker ``tb/reset_checks.sv``). It uses the bus master, stream source and DAC monitor of the main testbench, and it also watches the lanes' ``clk_h``, ``clk_q`` and ``rst_n`` pins, the RAM enable pins and the bridge's request and acknowledge, which the top's ports do not show. It is therefore run by ``make reset-bench`` in CI and not by the sign-off command. A run is named by its test and seed (``min_rst_n:2``). Each run starts from random flop values, and the seed draws its traffic, configuration, reset times and hclk phase. Wherever the datapath restarts, the impulse vectors are replayed from sample 0 and every DAC sample is compared.

The checker holds the design to these bounds, which follow from the statements above:

- the divided clocks are low from the fourth clk_f edge after ``rst_n`` falls until it rises, because the divider reset comes from the second plain stage after the synchroniser and a divider caught at 11 passes 01 before it stops,
- ``ant_tready`` and ``mon_tready`` are low 50 ps after ``rst_n`` falls,
- no RAM enable is high at a clk_q edge from the assertion of ``rst_n`` until tready rises,
- the slave's ``STATUS`` and its responses follow the datapath reset, and its end, within three hclk cycles.

.. list-table:: Reset statements against the runs that cover them
   :header-rows: 1

   * - statement
     - runs (checks)
     - result
   * - ``rst_n`` alone at its minimum length of 3 ns, from a random state: every register reads its reset value, the calibration RAMs keep their contents and the datapath restarts at sample 0
     - ``min_rst_n:1`` to ``:3`` (``reset_value``, ``retained``, ``dac_restart``)
     - pass
   * - ``hresetn`` alone for two hclk rising edges, from a random state: the slave's registers are cleared and the datapath keeps its configuration
     - ``min_hresetn:1`` to ``:3`` (``slave_reset``, ``retained``)
     - pass
   * - both resets together at their minimum lengths, from a random state
     - ``min_both:1`` to ``:3`` (as the two rows above)
     - pass
   * - while ``rst_n`` is asserted the dividers stop low
     - every run with ``rst_n`` (``divider_stop``)
     - pass
   * - the divided clocks stop at a clk_f edge with no short pulse
     - ``release_phase:1`` and ``:2``, and every run with ``rst_n`` (``stop_pulse``, ``short_pulse``)
     - pass
   * - the stretcher holds the datapath reset for 16 clk_q cycles of running clock
     - every run with ``rst_n`` (DAC monitor)
     - pass
   * - the datapath reset is released to the clk_q and clk_h registers at a clk_q edge, for a release at each clk_f phase of the divider
     - ``release_phase:1`` and ``:2`` (``release_edge``, ``tready_edge``, ``dac_restart``)
     - pass
   * - after every reset clk_h and clk_q rise in every lane at the clk_f edge that begins the ``dac_frame`` cycle
     - every run (``frame_phase``, ``lane_clocks``)
     - pass
   * - tready is forced low by the asynchronously asserted datapath reset, and no stream transfer is accepted while clk_q is held or a lane is in reset
     - every run (``tready_async``, ``tready_in_reset``, ``tready_lane_reset``)
     - pass
   * - tready is high in every cycle outside the datapath reset, and sample 0 is the sample of the first cycle with tready high
     - ``first_rst_n:1`` (``first_stream``), every run (``tready_drop``), the restarts above (``dac_restart``)
     - pass
   * - no RAM access takes place from the assertion of ``rst_n`` until ``rst_q`` ends the datapath reset
     - every run (``ram_reset``), with RAM accesses cut off in ``bridge_rst_n``
     - pass
   * - the gearbox holds zero until the datapath reset ends
     - every run with ``rst_n`` (DAC monitor)
     - pass
   * - ``rst_n`` alone in mid-traffic: the slave keeps answering its own registers, pending and new datapath accesses get ERROR until the datapath reset ends, and the streams restart
     - ``mid_rst_n:1`` and ``:2`` (``slave_answer``, ``status_view``, ``datapath_error``, ``datapath_okay``, ``write_once``, ``dac_restart``), ``test=reset_datapath``
     - pass
   * - ``hresetn`` alone in mid-traffic: the datapath keeps streaming with its configuration
     - ``mid_hresetn:1`` (workload vectors, ``retained``, ``slave_reset``), ``test=reset_ahb``
     - pass
   * - a transfer in the first hclk cycle after ``hresetn`` is accepted and performed
     - ``first_hresetn:1``, ``mid_hresetn:1``, ``bridge_hresetn:1`` and ``:2`` (``first_ahb``), ``bridge_stale:1`` and ``:2`` (``own_data``)
     - pass
   * - an access in the first cycle after the datapath reset ends gets ERROR while the slave still shows the reset, and is performed otherwise
     - ``first_rst_n:1`` (``first_after_datapath``)
     - pass
   * - ``rst_n`` in each phase of a bridge transfer: a write is performed at most once, before the reset, and the bridge then takes the next request
     - ``bridge_rst_n:1`` and ``:2`` (``write_once``, ``first_ahb``, ``phase_cover``), ``test=reset_datapath``
     - pass
   * - ``hresetn`` in each phase of a bridge transfer: a request that the clk_q side has seen completes once, no other write is performed, and the next request is taken after it
     - ``bridge_hresetn:1`` and ``:2`` (``write_once``, ``first_ahb``, ``phase_cover``), ``test=reset_ahb``
     - pass
   * - ``hresetn`` at its minimum length in each cycle of a bridge read or write, at 40 phases of hclk against clk_q: the next access in the first hclk cycle after ``hresetn`` returns its own data, and the cut write is performed at most once
     - ``bridge_stale:1`` and ``:2`` (``own_data``, ``write_once``, ``phase_cover``)
     - pass

The results are those of the last run of the RTL (``make reset-bench``, 22 runs pass). A check listed in ``RESET_KNOWN_MISSES`` (``tests/sim.mk``) is reported and does not fail CI, and a listed check that no run shows any more fails it. The list is empty since the divider stop was changed after freeze, which ``stop_pulse`` had found. Runs named ``test=...`` belong to the main testbench and the sign-off command's bench.

Two statements have no run. The clk_q side's refusal of a request that is still high when its reset ends cannot be reached from the ports, because the slave withdraws its request within three hclk cycles of the datapath reset, which lasts at least 16 clk_q cycles. The written flags of the correlation words are not read back after ``rst_n``.

Every check fails on a wrong reference (``make reset-faults``, listed in ``tests/cases/reset_faults.txt``, run in CI). Four RTL faults are caught by their checks (``make reset-patches``, ``tests/cases/reset_patches.txt``): RAM enables gated by ``rst_q`` alone (``ram_reset``), tready without the asynchronous gating (``tready_async``), a slave that requests again before the acknowledge falls (``write_once``) and a slave that takes an acknowledge on either wire (``own_data``).

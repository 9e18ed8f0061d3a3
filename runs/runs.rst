Runs
====

One row for each run that reached a stage worth recording. Slack is in ps at SS (hold at FF where both were run), with 5% OCV and the locked uncertainty, worst over the level's clocks; placement rows use ideal clocks, later rows propagated ones. Area is the placed standard-cell area without the lanes and RAMs. Overflow and DRC are empty until global and detailed routing are run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - both
     - 16eda2c
     - synthesis
     -
     -
     -
     -
     -
     -
     - first-synthesis.rst
   * - lane placement, three taps
     - lane
     - 16eda2c
     - global placement and repair
     - +370
     - 0
     - -89
     -
     -
     - 6,415
     - lane-place.rst
   * - lane placement, two taps
     - lane
     - 7cf1262
     - global placement and repair
     - +381
     - 0
     - -170
     -
     -
     - 4,903
     - lane-place.rst
   * - top placement, first
     - stacker
     - 8202229
     - global placement and repair_design (repair_timing stopped by an OpenSTA assertion)
     - -298
     - -17,194
     - +31
     -
     -
     - 9,740
     - stacker-place.rst
   * - top placement, second
     - stacker
     - 15f7cac
     - global placement, repair_design and repair_timing
     - +3
     - 0
     - +26
     -
     -
     - 9,740
     - stacker-place.rst
   * - lane clock tree and routing
     - lane
     - 5384f4b
     - detailed route, 0 violations
     - +315 (global route)
     - 0
     - met
     - 0
     - 0
     - 5,096
     - lane-route.rst
   * - lane sign-off, first
     - lane
     - 3e122e5
     - signoff run, FAIL on structure, crossings, slack, clocks, record
     - +336
     - 0
     - -161 (shift)
     - 0
     - 0
     - 5,055
     - lane-route.rst
   * - lane sign-off, second
     - lane
     - 1853586
     - signoff run, FAIL on slack (shift hold)
     - +337
     - 0
     - -156 (shift)
     - 0
     - 0
     - 5,066
     - lane-route.rst
   * - lane sign-off, third
     - lane
     - be63bf2
     - signoff run, SIGNOFF PASS
     - +337
     - 0
     - +6 (shift)
     - 0
     - 0
     - 5,169
     - signoff-lane.rst
   * - top clock trees, three trials
     - stacker
     - 3e122e5
     - clock tree and repair
     - -81
     - -1,174
     - -255
     -
     -
     -
     - stacker-cts.rst
   * - top routing
     - stacker
     - 3e122e5
     - detailed route, 0 violations (overflow 634 kept from global route)
     - -81 (global route)
     - -1,174
     - -255
     - 634
     - 0
     - 9,879
     - stacker-route.rst
   * - top sign-off, first full run, before the ECO
     - stacker
     - 42c34f1
     - signoff run, FAIL on rtl, structure, crossings, slack, clocks, electrical
     - -158
     - -379
     - -232 (shift)
     - 634
     - 0
     - 9,879
     - signoff-stacker.rst
   * - lane ECO again, shift D checks disabled, and sign-off
     - lane
     - 24c767d
     - signoff run, PASS
     - +336
     - 0
     - +9
     - 0
     - 0
     - 5,056
     - signoff-lane.rst
   * - top clock distribution, three trials on the first placement
     - stacker
     - be1b2b5
     - clock tree and repair
     -
     -
     -
     -
     -
     -
     - clock-distribution.rst
   * - top, second pass, placement and clock tree
     - stacker
     - b392c3b
     - clock tree and repair (rst_h hold -225 ps at FF left)
     - +8 (DAC output)
     - 0
     - -225
     -
     -
     -
     - clock-distribution.rst
   * - top, second pass, global route with 50 iterations and a trunk rule
     - stacker
     - b392c3b
     - global route, stopped after 67 iterations
     -
     -
     -
     - not reported
     -
     -
     - stacker-route.rst
   * - top, second pass to sign-off
     - stacker
     - 37f7aa9
     - signoff run, FAIL (routing, drc, lvs, gatesim, electrical, clocks)
     - +15
     - 0
     - +6
     - 1,936
     - 9 (ECO)
     - 9,879
     - signoff-stacker.rst
   * - lane, third sign-off (crossing margin), three ECO rounds
     - lane
     - 6d22925
     - signoff run, SIGNOFF PASS after rounds 1 (electrical) and 2 (hold -7 ps) failed
     - +338
     - 0
     - +5
     - 0
     - 0
     - 5,111
     - signoff-lane.rst
   * - top, third pass with the gearbox beside the DAC registers
     - stacker
     - 6d22925 (gearbox placement taken out before the commit)
     - detailed route, stopped after 7 iterations at 6,445 violations
     - -19 (global route)
     -
     -
     - 8,995
     - 6,445
     -
     - signoff-stacker.rst
   * - top, third pass to sign-off
     - stacker
     - 6d22925
     - signoff run, FAIL only on stale pending rows; electrical and clocks open
     - +12
     - 0
     - +0.05
     - 2,325
     - 0
     - 9,518
     - signoff-stacker.rst
   * - top, third pass, second ECO (clk_f repeater, reset clock buffers)
     - stacker
     - f03b467
     - signoff run, FAIL on slack only
     - -22
     - -23
     - -1.6
     - 2,325
     - 0
     - 9,520
     - signoff-stacker.rst
   * - top, release run, make signoff from a clean checkout (two ECO rounds)
     - stacker
     - f93d5d6
     - signoff run, SIGNOFF PASS, 28 checks
     - +32
     - 0
     - +4.8
     - 2,042
     - 0
     - 9,536
     - signoff-stacker.rst
   * - lane, release run, make signoff from a clean checkout
     - lane
     - f93d5d6
     - signoff run, SIGNOFF PASS, 26 checks (lock not applicable outside the project folder)
     - +218
     - 0
     - +5.1
     -
     - 0
     - 5,111
     - signoff-lane.rst
   * - top, trial B: u_clocks leaves and reset registers behind two delay buffers
     - stacker
     - (trial, not committed)
     - signoff run, FAIL on slack and electrical
     - -60
     - -585
     - 
     - 2,042
     - 0
     - 
     - clock-distribution.rst
   * - top, trial D: trunk on M6 and M7, clk_f leaves and reset chains
     - stacker
     - d19cadb
     - signoff run, 28 checks pass, record differs
     - +12
     - 0
     - +1.8
     - 2,042
     - 0
     - 9,537
     - clock-distribution.rst
   * - top, release run with the routed trunk and the threshold-voltage step, make signoff from a clean checkout
     - stacker
     - a449733
     - signoff run, SIGNOFF PASS, 28 checks; flat timing passes all 59 figures
     - +33
     - 0
     - +2.0
     - 2,042
     - 0
     - 9,537
     - signoff-stacker.rst
   * - lane, area recovery (smaller cells after the clock tree, 5 ps hold repair, second round), from the 1.0 placement
     - lane
     - f8a9141
     - signoff run, SIGNOFF PASS, 26 checks, after two runs that failed the clock slew at TT (62.3 and 67.5 ps at one register)
     - +271
     - 0
     - +9.0
     -
     - 0
     - 4,947
     - lane-area.rst
   * - top on the recovered lane, second round by query, from synthesis
     - stacker
     - f8a9141
     - first ECO round; detailed routing stopped on DRT-1231, the second try routed the whole top to 615 violations; stopped during the reroute of 308 nets
     - -34 (global route)
     - 
     - 
     - 2,112
     - 0 (routing)
     - 
     - lane-area.rst
   * - top, second round by query on the 1.0 layout (round onwards, from the release run's first round)
     - stacker
     - f8a9141
     - signoff run stopped after 24 checks had passed (slack, clocks, lvs, equiv among them); drc and the rest not run
     - 
     - 
     - 
     - 2,042
     - 0
     - 
     - lane-area.rst
   * - 1.1 release run, lane
     - lane
     - 547be99 (lane inputs as at 0b8667e)
     - signoff run, SIGNOFF PASS, 26 checks; ``--release`` PASS, 27 checks; the same figures as the recovered lane
     - +271
     - 0
     - +9.0
     -
     - 0
     - 4,947
     - release-1.1.rst
   * - 1.1 release run, top
     - stacker
     - 0b8667e
     - signoff run, FAIL on slack and electrical; 20 shorts into u_lane3 after routing, cleared by the new lane-shorts stage
     - -61
     -
     - -40.9
     - 2,842
     - 0
     -
     - release-1.1.rst
   * - 1.2 release run, lane
     - lane
     - c8cde17 (lane inputs as at 77cc2e1)
     - signoff run, SIGNOFF PASS, 26 checks; ``--release`` PASS, 27 checks; the same figures as the recovered lane
     - +271
     - 0
     - +9.0
     -
     - 0
     - 4,947
     - release-1.2.rst
   * - 1.2 release run, top
     - stacker
     - 77cc2e1
     - signoff run, FAIL on clocks only (clock pin slew 117.8 ps at TT on 12 pins of one clk_h leaf); flat timing 69 of 71 figures; scan shift, four-state, clock phase and check-targets pass
     - +18.3
     - 0
     - +5.2
     - 2,318
     - 0
     - 9,512
     - release-1.2.rst
   * - 1.3 release run, lane
     - lane
     - 3118f55 (the lane of the 1.2 release run, inputs as at c8cde17)
     - signoff run, SIGNOFF PASS, 26 checks; ``--release`` PASS, 27 checks
     - +271
     - 0
     - +9.0
     -
     - 0
     - 4,947
     - release-1.3.rst
   * - 1.3 release run, top
     - stacker
     - 3118f55 (signed off at 0ccaefa)
     - signoff run, SIGNOFF PASS, 28 checks; ``--release`` PASS, 29 checks; flat timing all 71 figures; scan shift, four-state, clock phase and check-targets pass; hand-off
     - +16.7
     - 0
     - +5.2
     - 2,670
     - 0
     - 9,533
     - release-1.3.rst

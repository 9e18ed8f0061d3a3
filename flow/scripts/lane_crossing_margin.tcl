# hold margin of the ECO repairs on the crossings between the lane's two clocks
# At the top, clk_h and clk_q share their path only up to the clk_f mux, and each reaches a
# lane's pins through its own divider flop, test mux and matched trunk. A crossing inside a lane
# therefore reads, in flat timing, the late arrival of its capture pin against the early arrival
# of its launch pin, less the common pessimism at the mux. In flat timing of the release layout
# of commit a449733 (sdc/stacker_func.sdc, 5% derates) that difference came to 23.9 to 43.1 ps
# at FF over the eight lanes and both directions (clk_q to clk_h worst in u_lane4, clk_h to clk_q
# 39.6 ps in u_lane3), and 41 to 61 ps at SS, where the same paths had over 140 ps of hold. Flat
# timing keeps the SDC's 45 ps of crossing uncertainty on top, so a crossing that has H ps of
# hold here reads about H - 43 ps there (+72 ps here and +34.9 ps flat in that run). The
# crossings are repaired here under 50 ps more than the SDC's 45 ps: the FF figure and 7 ps for
# a rebuilt top's trunk. Sign-off of the lane reads its own SDC.
set_clock_uncertainty -hold 95 -from [get_clocks clk_h] -to [get_clocks clk_q]
set_clock_uncertainty -hold 95 -from [get_clocks clk_q] -to [get_clocks clk_h]

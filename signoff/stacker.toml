include = "signoff/stacker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/stacker/1_synth.v"
odb = "build/stacker/6_final.odb"
gds = "build/stacker/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/lib/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/lib/models/fakeram_256x64.sv"]

[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/lane_SS.lib", typical = "build/lane/lane_TT.lib", fast = "build/lane/lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["sdc/stacker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/stacker_shift.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"

[[allow]]
what = "unread_input"
names = ["hburst*", "hprot*", "htrans[0]"]
reason = "AHB-Lite transfer attributes that a register slave with single 32-bit accesses and no protection does not use; sequential and non-sequential transfers are handled alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_rst_sync.rst_n_sync", "u_clocks.u_rst_sync.sync_stage1", "u_clocks.u_rst_sync_q.rst_n_sync", "u_clocks.u_rst_sync_q.sync_stage1"]
modes = ["func"]
reason = "rst_n clears the clk_f reset synchroniser, and the clk_q one that holds the RAM enables, at once, and each is released through its two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_bridge.ack", "u_clocks.dp_reset_flag"]
gated_by = ["u_clocks.rst_q"]
reason = "the bridge's four-phase request and acknowledge, and the datapath reset flag, each cross through a two-flop synchroniser, which the clk_q reset clears"

[[crossing]]
scheme = "other"
from = ["u_ahb.req_wdata"]
to = ["scan_out*"]
reason = "the last register of a scan chain reaches its scan_out pin, which the tester reads only in shift mode"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.req_wdata", "u_ahb.req_seq", "u_bridge.resp_data", "u_bridge.resp_q"]
reason = "payload registers that stay unchanged while the request or acknowledge that loads them is high, and are taken only after that signal has passed its synchroniser"

# scan ports in func mode, which the tester holds, and every port in shift mode on scan_clk
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["ant_*", "mon_*", "h*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The DAC port is timed against the clk_f pin, not against the mean clock arrival, and its 48 data
# registers, the dac_frame register (merged by synthesis with u_clocks/quarter[1], whose next state
# it shares) and the dac_sync capture register sit on leaves of their own near the pins, about
# 60 ps before the other clk_f registers (gearbox and reset logic), so that the port meets its
# 284 ps for insertion, clock-to-output and wire.
[[timing.offset]]
name = ["u_gearbox/dac_data*", "u_clocks/quarter[1]*", "u_clocks/sync_captured*"]
reason = "DAC port registers clocked early on their own clk_f leaves for the port's timing against the clk_f pin"

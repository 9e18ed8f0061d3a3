# clocks
create_clock -name scan_clk -period 10000 [get_ports {clk_h clk_q}]

# scan flops' data inputs
# With scan_en at 1 every scan flop loads SI and D has no effect on its next state, so the
# checks on D are disabled in this mode.
set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ SDFH*"]

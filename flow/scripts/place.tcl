set level $::env(LEVEL)
read_db build/$level/3_scan.odb
source flow/scripts/libraries.tcl
read_sdc sdc/${level}_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# port buffers
# buffer_ports leaves out inputs under case analysis, so the test inputs get theirs by hand.
remove_buffers
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en test_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input -net_name ${port}_buffered
}

if {$level eq "stacker"} {
  source flow/scripts/stacker_dac.tcl
  dac_slvt
}

# The neighbour nets join two lanes across a blocked channel and get no buffer at the top,
# since the receiving lane pads them itself.
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
  set blocks 0
  foreach iterm $iterms {
    incr blocks [[[$iterm getInst] getMaster] isBlock]
  }
  if {$blocks == [llength $iterms]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# global placement, spread evenly over the free rows
set density [expr {[gpl::get_global_placement_uniform_density] + 0.05}]
if {$level eq "lane"} {
  global_placement -timing_driven -density $density
} else {
  # The lane buses converge on the synthesis bank in the middle of the spine, so the top is
  # placed for routability as well.
  global_placement -timing_driven -routability_driven -density $density
  place_dac_port
  place_clock_logic
  place_port_buffers
}
estimate_parasitics -placement

# repair
repair_design
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# every cell on a rail
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db build/$level/4_place.odb

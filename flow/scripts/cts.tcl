# clock tree, then timing repair against budgets that follow the tree
set level $::env(LEVEL)
set corners {SS FF}
read_db build/$level/4_place.odb
source flow/scripts/libraries.tcl
read_sdc sdc/${level}_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M4 to M6 and M5 has 19.
set_wire_rc -clock -layer M5

if {$level eq "stacker"} {
  # own trunk for clk_h and clk_q, then leaf trees below its taps
  source flow/scripts/stacker_trunk.tcl
} else {
  # The lane's two trees start at its clock pins and have the same depth.
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -balance_levels -repair_clock_nets -dont_use_dummy_load
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement -max_displacement {2000 400}

puts "clock tree: insertion and skew before repair"
report_clock_skew -setup
report_clock_skew -hold

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
if {$level eq "lane"} {
  source flow/scripts/lane_downsize.tcl
}
detailed_placement -max_displacement {2000 400}
check_placement -verbose

write_db build/$level/5_cts.odb

estimate_parasitics -placement
foreach corner_name $corners {
  puts "corner $corner_name"
  report_checks -corner $corner_name -path_delay max -format end -group_path_count 1
  report_checks -corner $corner_name -path_delay min -format end -group_path_count 1
}
report_tns
report_design_area
report_clock_skew -setup

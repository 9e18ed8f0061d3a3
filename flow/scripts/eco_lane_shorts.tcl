# nets shorted into a lane, routed again on guides of their own
# The top's global route ends with overflow, and where the strip below the lanes is full it gives
# a few nets guides through a lane's obstruction. The detailed router then keeps a short into
# the lane through every iteration and every reroute (net8473, net8993 and cfg_rdata[130] at the
# west edge of u_lane3 in the 1.1 release run). Those nets lose their wires and go through a
# global route of their own, as the clock trunk does in the second round, before detailed
# routing runs again.
set level $::env(LEVEL)
set report $::env(REPORT)
read_db $::env(INPUT)
source flow/scripts/routing_layers.tcl
source flow/scripts/eco_edits.tcl
set block [ord::get_db_block]

# nets named with a lane in the violations of the last detailed route
proc lane_short_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line] || ![regexp {inst:u_lane\d+\M} $line]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

# the first round writes no report when it has nothing to route
set names {}
if {[file exists $report]} {
  set names [lane_short_nets $report]
} else {
  puts "lane shorts: no report $report, the first round routed nothing"
}
if {![llength $names]} {
  puts "lane shorts: none in $report"
  write_db $::env(OUTPUT)
  exit
}
puts "lane shorts: [llength $names] nets shorted into a lane: $names"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "lane shorts: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_nets_to_route $names
global_route -allow_congestion -congestion_iterations 20 -verbose
foreach name $names {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach lane [$block getInsts] {
      if {[[$lane getMaster] getName] ne "lane"} continue
      set edge [$lane getBBox]
      # the pin row along the lane's south edge excepted
      if {[$box xMin] < [$edge xMax] && [$box xMax] > [$edge xMin] && [$box yMin] < [$edge yMax]
          && [$box yMax] > [$edge yMin] + 1000 && [[$guide getLayer] getRoutingLevel] <= 6} {
        puts "lane shorts: $name still has a guide on [[$guide getLayer] getName] in [$lane getName]"
      }
    }
  }
}

set route_options [list -output_drc build/$level/5_eco_shorts_drc.rpt -droute_end_iter 30 -verbose 1]
eco_detailed_route $block $route_options "lane shorts" build/$level/5_eco_shorts_droute.log
eco_reroute $block build/$level/5_eco_shorts_drc.rpt $route_options "lane shorts"
set left [lane_short_nets build/$level/5_eco_shorts_drc.rpt]
puts "lane shorts: [llength $left] nets still shorted into a lane after routing: $left"
write_db $::env(OUTPUT)

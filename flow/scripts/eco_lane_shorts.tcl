# nets shorted into a lane, routed again on guides of their own
# The top's global route ends with overflow, and where the strip below the lanes is full it gives
# a few nets guides through a lane's obstruction. The detailed router then keeps a short into
# the lane through every iteration and every reroute (net8473, net8993 and cfg_rdata[130] at the
# west edge of u_lane3 in the 1.1 release run). Those nets lose their wires and go through a
# global route of their own, as the clock trunk does in the second round. A net whose guides
# still enter a lane beyond its pin row gets a band of guides below the lanes instead, on every
# layer from M2 to M7 between its outermost pins, with a box on each pin, so that the detailed
# router finds its path inside the strip.
set level $::env(LEVEL)
set report $::env(REPORT)
read_db $::env(INPUT)
source flow/scripts/routing_layers.tcl
source flow/scripts/eco_edits.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# nets named with a lane in the violations of a detailed route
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

# guides that enter a lane beyond the pin row along its south edge
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    lappend lanes [$inst getBBox]
  }
}
set lane_south [tcl::mathfunc::min {*}[lmap edge $lanes {$edge yMin}]]
proc enters_lane {net lanes} {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getRoutingLevel] > 6} continue
    foreach edge $lanes {
      if {[$box xMin] < [$edge xMax] && [$box xMax] > [$edge xMin] && [$box yMin] < [$edge yMax]
          && [$box yMax] > [$edge yMin] + 1000} {
        return 1
      }
    }
  }
  return 0
}

set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
foreach name $names {
  set net [$block findNet $name]
  if {![enters_lane $net $lanes]} continue
  puts "lane shorts: $name routed on a band below the lanes"
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin]
  }
  set band [odb::new_Rect [expr {[tcl::mathfunc::min {*}$xs] - 1000}] \
              [expr {min([tcl::mathfunc::min {*}$ys] - 1500, $lane_south - 6000)}] \
              [expr {[tcl::mathfunc::max {*}$xs] + 1000}] $lane_south]
  foreach lower [lrange $layers 1 end-1] upper [lrange $layers 2 end] {
    odb::dbGuide_create $net $lower $lower $band 0
    odb::dbGuide_create $net $lower $upper $band 0
  }
  odb::dbGuide_create $net [lindex $layers end] [lindex $layers end] $band 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set reach [odb::new_Rect [expr {[$box xMin] - 600}] [expr {min([$box yMin] - 600, $lane_south - 600)}] \
                 [expr {[$box xMax] + 600}] [expr {[$box yMax] + 600}]]
    foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
      odb::dbGuide_create $net $lower $lower $reach 0
      odb::dbGuide_create $net $lower $upper $reach 0
    }
  }
}

set route_options [list -output_drc build/$level/5_eco_shorts_drc.rpt -droute_end_iter 30 -verbose 1]
eco_detailed_route $block $route_options "lane shorts" build/$level/5_eco_shorts_droute.log
set left [lane_short_nets build/$level/5_eco_shorts_drc.rpt]
puts "lane shorts: [llength $left] nets still shorted into a lane after routing: $left"
write_db $::env(OUTPUT)

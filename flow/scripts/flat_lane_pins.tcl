# hold that a crossing inside each lane loses at the top, from flat timing at one corner
# A crossing inside a lane reads, in flat timing, the late arrival of its capture clock pin
# against the early arrival of its launch clock pin, less the common pessimism at the clk_f mux
# output, where the two clocks part; the lane alone sees both pins at the same time. Prints per
# lane the clk_q to clk_h and clk_h to clk_q figures in ps, and for each neighbour net the late
# clk_q pin of the capturing lane less the early clk_q pin of the launching one, with no common
# pessimism removed. Sourced with CORNER set and TOP_V,
# LANE_V, TOP_SPEF, LANE_SPEF and FLOW_HOME in the environment (make flat-lane-pins).
set mode func
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "flat_lane_pins.tcl: CORNER must be SS or FF, not '$corner'"
}
source flow/scripts/flat_read.tcl
sta::worst_slack_cmd max

# earliest or latest rising arrival of a clock at a pin, in ps
proc arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} continue
    set time [expr {[$path arrival] * 1e12}]
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
  }
  $paths finish
  if {$found eq ""} {
    error "flat_lane_pins.tcl: no $clock arrival at [get_full_name $pin]"
  }
  return $found
}

set mux [get_pins -quiet u_clocks/u_clk_f_mux/u_mux/Y]
if {![llength $mux]} {
  error "flat_lane_pins.tcl: no clk_f mux output u_clocks/u_clk_f_mux/u_mux/Y"
}
set common [expr {[arrival $mux clk_f max] - [arrival $mux clk_f min]}]
puts [format "common pessimism at the clk_f mux %.1f ps" $common]
foreach lane $lane_names {
  foreach clock {clk_h clk_q} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$clock]] {
      if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "flat_lane_pins.tcl: no cell pin on $lane/$clock"
    }
    set early($clock) [tcl::mathfunc::min {*}[lmap pin $pins {arrival $pin $clock min}]]
    set late($clock) [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin $clock max}]]
  }
  set q_early($lane) $early(clk_q)
  set q_late($lane) $late(clk_q)
  puts [format "%s %s clk_q to clk_h %.1f clk_h to clk_q %.1f" $corner $lane \
    [expr {$late(clk_h) - $early(clk_q) - $common}] [expr {$late(clk_q) - $early(clk_h) - $common}]]
}

# neighbour nets join lanes that stand side by side, in the order of their names
for {set i 1} {$i < [llength $lane_names]} {incr i} {
  set west [lindex $lane_names [expr {$i - 1}]]
  set east [lindex $lane_names $i]
  puts [format "%s neighbours %s into %s %.1f %s into %s %.1f" $corner $west $east \
    [expr {$q_late($east) - $q_early($west)}] $east $west [expr {$q_late($west) - $q_early($east)}]]
}

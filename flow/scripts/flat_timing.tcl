package require json::write

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "flat_timing.tcl: MODE must be func or shift and CORNER SS or FF, not '$mode' and '$corner'"
}
set result $::env(RESULT)
set started [clock seconds]

# revision and inputs
# Every input is hashed as the session reads it, because other runs can replace the final files.
set commit [exec -ignorestderr git rev-parse --short HEAD]
set changed {}
foreach line [split [exec -ignorestderr git status --porcelain] "\n"] {
  if {$line ne ""} {
    lappend changed [string range $line 3 end]
  }
}
set sdc_file sdc/stacker_${mode}.sdc
set inputs [dict create]
foreach {name path} [list top_netlist $::env(TOP_V) lane_netlist $::env(LANE_V) top_spef $::env(TOP_SPEF) \
                       lane_spef $::env(LANE_SPEF) constraints $sdc_file lane_constraints sdc/lane_${mode}.sdc] {
  dict set inputs $name [dict create path $path size [file size $path] \
    sha256 [lindex [exec sha256sum $path] 0]]
}

source flow/scripts/flat_read.tcl
dict for {name figures} $inputs {
  if {[file size [dict get $figures path]] != [dict get $figures size]} {
    error "flat_timing.tcl: [dict get $figures path] changed while this session read it"
  }
}
set constrained [clock seconds]

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc clock_exists {name} {
  return [llength [get_clocks -quiet $name]]
}

# overall, with every violating endpoint
# worst_slack_cmd gives seconds, and 1e30 when no path is constrained.
set listed 50
set worst [dict create]
set violations [dict create]
foreach {check delay} {setup max hold min} {
  set slack [sta::worst_slack_cmd $delay]
  dict set worst $check [expr {$slack >= 1e29 ? "no paths" : [picoseconds $slack]}]
  set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
              -sort_by_slack]
  set ends [lmap end $ends {expr {[$end slack] < 0 ? $end : [continue]}}]
  set endpoints {}
  foreach end [lrange $ends 0 [expr {$listed - 1}]] {
    set path [$end path]
    set launch [expr {[regexp {^\S+ \S+ [v^]\S+ (\S+) [v^]} [$path tag] -> clock] ? $clock : "none"}]
    set capture [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
    lappend endpoints [dict create start [get_full_name [[$path start_path] pin]] end [get_full_name [$end pin]] \
      slack [picoseconds [$end slack]] launch $launch capture $capture]
  }
  dict set violations $check [dict create count [llength $ends] endpoints $endpoints]
}

# lane exceptions, with the clocks that launch the paths of those that start at lane ports
# The clocks are read from the arrivals at the leaf drivers of the instance pins. A search with
# -from a clock and -through a hierarchical pin can't be used, because in sta 3.1.0 it finds no
# path once the design has been timed.
proc launch_clocks {pins} {
  set clocks {}
  foreach pin $pins {
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set driver [$connected next]
      if {![$driver is_leaf] && ![$driver is_top_level_port]} continue
      if {![$driver is_driver]} continue
      foreach vertex [$driver vertices] {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge max]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ [v^]\S+ (\S+) [v^]} [$path tag] -> clock] && [llength [get_clocks -quiet $clock]]} {
              dict set clocks $clock 1
            }
          }
          $paths finish
        }
      }
    }
    $connected finish
  }
  return [lsort [dict keys $clocks]]
}

set launchers [dict create]
set applied {}
foreach exception $lane_exceptions {
  set starts [dict get $exception starts]
  set key [lsort [lmap pin $starts {get_full_name $pin}]]
  if {![dict exists $launchers $key]} {
    dict set launchers $key [launch_clocks $starts]
  }
  dict set exception launch_clocks [dict get $launchers $key]
  lappend applied $exception
}
set searched [clock seconds]

# crossings
# Only register and macro paths count, so ports timed against a clock and max-delay exceptions
# are filtered out, and the search widens until a register path or the end of the paths is seen.
proc worst_crossing {from to delay} {
  for {set count 100} {1} {set count [expr {$count * 10}]} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      if {![$end is_check]} continue
      set start [[[$end path] start_path] pin]
      if {[sta::Pin_is_top_level_port $start]} continue
      return [dict create slack [picoseconds [$end slack]] start [get_full_name $start] end [get_full_name [$end pin]]]
    }
    if {[llength $ends] < $count} {
      return "no paths"
    }
  }
}

set crossings [dict create]
foreach from {clk_f clk_h clk_q} {
  foreach to {clk_f clk_h clk_q} {
    if {$from eq $to} continue
    foreach {check delay} {setup max hold min} {
      if {[clock_exists $from] && [clock_exists $to]} {
        dict set crossings "$from->$to" $check [worst_crossing $from $to $delay]
      } else {
        dict set crossings "$from->$to" $check "no paths"
      }
    }
  }
}
set crossed [clock seconds]

# clock definitions
set clocks [dict create]
foreach clock [all_clocks] {
  dict set clocks [get_full_name $clock] [dict create period [picoseconds [$clock period]] \
    generated [expr {[$clock is_generated] ? "yes" : "no"}] \
    sources [lmap pin [$clock sources] {get_full_name $pin}]]
}

# clock latency at register clock pins
# A pin's latency is the midpoint of the early and late arrival of its active edge, which takes
# the symmetric 5% derate out. Clock gates drive the tree and are left out. Registers that no
# clock reaches are counted, because sta stops the rising edge at a kit clock gate whose SE is
# held at 1 (shift mode) and the registers behind it are then not timed.
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc arrivals {vertex edge side} {
  set found [dict create]
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set time [expr {[$path arrival] - $edge_time}]
    if {[dict exists $found $clock]} {
      set time [tcl::mathfunc::$side $time [dict get $found $clock]]
    }
    dict set found $clock $time
  }
  $paths finish
  return $found
}

# The two divider flops are the sources of clk_h and clk_q and clock straight off the clk_f mux,
# ahead of the other clk_f registers by design. Their time is part of every clk_h and clk_q
# latency, so they are left out of clk_f's insertion and skew.
set dividers [get_cells -quiet {u_clocks/div_h$_DFF_P_ u_clocks/div_q$_DFF_P_}]
if {[llength $dividers] != 2} {
  error "flat timing: [llength $dividers] divider flops found, expected u_clocks/div_h and div_q"
}
set divider_names [lmap cell $dividers {get_full_name $cell}]

# The 50 DAC port registers (48 data, dac_frame, which synthesis merged into u_clocks/quarter[1],
# and the dac_sync capture) sit on early clk_f leaves of their own, for the port's timing against
# the clk_f pin, as sign-off's [[timing.offset]] lists them. They are left out of clk_f's skew
# with the dividers, and counted on their own.
set dac_port {}
foreach cell [get_cells -quiet {u_gearbox/dac_data* u_clocks/quarter* u_clocks/sync_captured*}] {
  if {[regexp {^u_gearbox/dac_data|^u_clocks/quarter\\?\[1|^u_clocks/sync_captured} [get_full_name $cell]]} {
    lappend dac_port $cell
  }
}
if {[llength $dac_port] != 50} {
  error "flat timing: [llength $dac_port] DAC port registers found, expected 50"
}
set divider_names [concat $divider_names [lmap cell $dac_port {get_full_name $cell}]]

set lane_pattern "^([join [lmap name $lane_names {string map {. \\.} $name}] |])/"
set unclocked [dict create top 0 lanes 0]
set unclocked_names {}
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  set instance [sta::Pin_instance $pin]
  if {[get_property $instance is_clock_gate]} continue
  if {[get_full_name $instance] in $divider_names} continue
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} continue
  set early [arrivals $vertex $edge min]
  set late [arrivals $vertex $edge max]
  set region [expr {[regexp $lane_pattern [get_full_name $pin]] ? "lanes" : "top"}]
  if {![dict size $late]} {
    dict incr unclocked $region
    if {[llength $unclocked_names] < 20} {
      lappend unclocked_names [get_full_name $pin]
    }
  }
  dict for {clock time} $late {
    if {![dict exists $early $clock]} continue
    lappend samples($clock,$region) [expr {($time + [dict get $early $clock]) / 2}]
  }
}

set latency [dict create]
foreach clock {clk_f clk_h clk_q hclk scan_clk} {
  if {![clock_exists $clock]} {
    dict set latency $clock "no clock"
    continue
  }
  foreach region {top lanes} {
    if {![info exists samples($clock,$region)]} {
      dict set latency $clock $region "no pins"
      continue
    }
    set times $samples($clock,$region)
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set latency $clock $region [dict create pins [llength $times] min [picoseconds $low] \
      max [picoseconds $high] mean [picoseconds $mean] skew [picoseconds [expr {$high - $low}]]]
  }
}
set measured [clock seconds]

# result
proc json_figures {figures} {
  if {$figures in {"no paths" "no pins"}} {
    return [json::write string $figures]
  }
  set members {}
  dict for {key value} $figures {
    lappend members $key [expr {[string is double -strict $value] ? $value : [json::write string $value]}]
  }
  return [json::write object {*}$members]
}

proc json_strings {names} {
  return [json::write array {*}[lmap name $names {json::write string $name}]]
}

set clock_members {}
dict for {name figures} $clocks {
  lappend clock_members $name [json::write object period [dict get $figures period] \
    generated [json::write string [dict get $figures generated]] sources [json_strings [dict get $figures sources]]]
}
set input_members {}
dict for {name figures} $inputs {
  lappend input_members $name [json::write object path [json::write string [dict get $figures path]] \
    size [dict get $figures size] sha256 [json::write string [dict get $figures sha256]]]
}

set crossing_members {}
dict for {name checks} $crossings {
  lappend crossing_members $name [json::write object setup [json_figures [dict get $checks setup]] \
    hold [json_figures [dict get $checks hold]]]
}
set latency_members {}
dict for {clock regions} $latency {
  if {$regions eq "no clock"} {
    lappend latency_members $clock [json::write string $regions]
  } else {
    lappend latency_members $clock [json::write object top [json_figures [dict get $regions top]] \
      lanes [json_figures [dict get $regions lanes]]]
  }
}

set violation_members {}
dict for {check figures} $violations {
  set endpoint_members [lmap endpoint [dict get $figures endpoints] {
    json::write object start [json::write string [dict get $endpoint start]] \
      end [json::write string [dict get $endpoint end]] slack [dict get $endpoint slack] \
      launch [json::write string [dict get $endpoint launch]] capture [json::write string [dict get $endpoint capture]]
  }]
  lappend violation_members $check [json::write object count [dict get $figures count] \
    endpoints [json::write array {*}$endpoint_members]]
}
set exception_members [lmap exception $applied {
  json::write object place [json::write string [dict get $exception place]] \
    command [json::write string [dict get $exception command]] \
    objects [json::write array {*}[dict get $exception objects]] \
    launch_clocks [json_strings [dict get $exception launch_clocks]]
}]

set runtime [dict create load [expr {$loaded - $started}] constraints [expr {$constrained - $loaded}] \
  endpoints [expr {$searched - $constrained}] crossings [expr {$crossed - $searched}] \
  latency [expr {$measured - $crossed}] total [expr {$measured - $started}]]
set document [json::write object \
  mode [json::write string $mode] \
  corner [json::write string $corner] \
  top_netlist [json::write string $::env(TOP_V)] \
  lane_netlist [json::write string $::env(LANE_V)] \
  revision [json::write object commit [json::write string $commit] changed [json_strings $changed]] \
  inputs [json::write object {*}$input_members] \
  lanes [json_strings $lane_names] \
  cells [llength [get_cells -hierarchical *]] \
  unannotated_drivers $unannotated \
  unannotated_examples [json_strings $unannotated_names] \
  unclocked_registers [json_figures $unclocked] \
  unclocked_examples [json_strings $unclocked_names] \
  clocks [json::write object {*}$clock_members] \
  worst_slack [json_figures $worst] \
  violations [json::write object {*}$violation_members] \
  lane_exceptions [json::write array {*}$exception_members] \
  crossings [json::write object {*}$crossing_members] \
  latency [json::write object {*}$latency_members] \
  runtime_s [json_figures $runtime]]

set stream [open $result.new w]
puts $stream $document
close $stream
file rename -force $result.new $result
puts "flat timing $mode $corner: [dict get $runtime total] s, written to $result"

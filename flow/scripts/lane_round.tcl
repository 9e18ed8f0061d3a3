# second ECO round of the lane, on a full extraction of the first
# The first round repairs hold to 5 ps while the buffers that it adds have no parasitics, so this
# round reads every net extracted and repairs only the paths that still fail: func hold with the
# crossing margin, then shift hold with scan_en free, as in the first round. It routes only the
# nets that it touches, and writes the first round's database again when nothing fails.
set level $::env(LEVEL)
set mode $::env(MODE)
set corners {SS FF}
read_db [expr {$mode eq "func" ? "build/$level/5_eco.odb" : "build/$level/5_eco_round_func.odb"}]
source flow/scripts/libraries.tcl
set ::clock_tree_built 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
foreach corner_name $corners {
  read_spef -corner $corner_name build/$level/5_eco.spef
}
read_sdc sdc/${level}_${mode}.sdc
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  source flow/scripts/lane_crossing_margin.tcl
} else {
  unset_case_analysis [get_ports scan_en]
}

source flow/scripts/routing_layers.tcl
source flow/scripts/eco_edits.tcl
global_route -start_incremental
set block [ord::get_db_block]

# nets that the func session left without wires get new guides in this session too
if {$mode eq "shift"} {
  eco_guide_unwired $block
}

proc worst {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
lassign [worst] setup hold
puts [format "lane round: $mode setup %.1f ps, hold %.1f ps" $setup $hold]

set before [eco_cells $block]

# clock leaves over the slew limit
# Sign-off holds clock pins to 60 ps at TT. At the top, a leaf with 64.7 ps at its sinks at SS
# read 60.7 ps at TT, so the limit stands at about 64 ps at SS, and 2 ps are kept in hand. The
# first round's rule by span (60 um) gives such a leaf its largest buffer. After the lane's area
# recovery, one register of u_regs stood 80 um from the other 17 of its leaf and read 62.3 ps at
# TT behind a BUFx16f, and 67.5 ps behind a BUFx24: the wire, not the driver, sets its slew. The
# sinks of a leaf over the limit that lie more than 40 um from its buffer therefore get a clock
# buffer of their own at their centre, driven from the leaf's net; a leaf whose late sinks all
# lie nearer takes the next larger buffer of its threshold voltage.
if {$mode eq "func"} {
  set slew_limit 62.0
  set far_um 40
  set scene [sta::find_scene SS]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set sink [sta::sta_to_db_pin $pin]
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend leaves [[$iterm getInst] getName] $pin
      }
    }
  }
  if {![dict size $leaves]} {
    error "lane round: no buffer clocks a register"
  }
  set mended 0
  dict for {name sinks} $leaves {
    set leaf [$block findInst $name]
    lassign [$leaf getLocation] leaf_x leaf_y
    set worst 0.0
    set far {}
    foreach sink $sinks {
      set slew 0.0
      foreach vertex [$sink vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 2])}]
        }
      }
      set worst [expr {max($worst, $slew)}]
      set iterm [sta::sta_to_db_pin $sink]
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_um * $dbu} {
        lappend far $iterm
      }
    }
    if {$worst <= $slew_limit} continue
    incr mended
    if {[llength $far]} {
      set net [[$leaf findITerm Y] getNet]
      set xs [lmap iterm $far {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $far {lindex [[$iterm getInst] getLocation] 1}]
      set repeater [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] ${name}_far]
      set output [odb::dbNet_create $block ${name}_far_net]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
      }
      $repeater setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $repeater setPlacementStatus PLACED
      puts [format "lane round: %s has %.1f ps at its sinks at SS, %d of them over %d um away get a BUFx6f" \
        $name $worst [llength $far] $far_um]
      continue
    }
    set master [[$leaf getMaster] getName]
    if {![regexp {^BUFx(\d+)(f?)_ASAP7_75t_(\S+)$} $master -> size fast vt]} {
      error "lane round: $name is a $master, not a kit buffer"
    }
    set sizes {}
    foreach lib [$db getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp "^BUFx(\\d+)(f?)_ASAP7_75t_$vt\$" [$candidate getName] -> other_size other_fast]} {
          lappend sizes [list $other_size $other_fast [$candidate getName]]
        }
      }
    }
    set sizes [lsort -integer -index 0 [lsort -index 1 $sizes]]
    set larger [lindex $sizes [expr {[lsearch -exact -index 2 $sizes $master] + 1}] 2]
    if {$larger eq ""} {
      error [format "lane round: %s has %.1f ps at its sinks and is already the largest buffer" $name $worst]
    }
    $leaf swapMaster [$db findMaster $larger]
    puts [format "lane round: %s a %s for %.1f ps at its sinks at SS" $name $larger $worst]
  }
  puts "lane round: $mended of [dict size $leaves] clock leaf buffers over the slew limit mended"
  lassign [worst] setup hold
}

if {$hold < 0} {
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
lassign [worst] setup hold
puts [format "lane round: $mode after repair, setup %.1f ps, hold %.1f ps" $setup $hold]

eco_legalise $block $before
puts "lane round: $mode [eco_unwire $block $before] nets to route again"
global_route -end_incremental {*}[lrange $congestion 2 end]
if {$mode eq "func"} {
  write_db build/$level/5_eco_round_func.odb
  exit
}

if {![eco_unrouted $block]} {
  puts "lane round: nothing to route"
  write_db build/$level/5_eco_round.odb
  exit
}

set route_options [list -output_drc build/$level/5_eco_round_drc.rpt -droute_end_iter 64 -verbose 1]
eco_detailed_route $block $route_options "lane round" build/$level/5_eco_round_droute.log
eco_reroute $block build/$level/5_eco_round_drc.rpt $route_options "lane round"
write_db build/$level/5_eco_round.odb

# second ECO round of the top, on a full extraction of the first
# The first round times the nets that it adds without parasitics, and it read the clk_f mean
# about 50 ps earlier than the clocks check does, because its clock nets lost their wires (see
# below), so it left the reset registers on the tready ports 68 ps early at SS. This round starts
# from an extraction of every net, measures the clock delay that it adds and routes only the nets
# that it touches.
set level $::env(LEVEL)
set mode $::env(MODE)
set corners {SS FF}
read_db [expr {$mode eq "func" ? "build/$level/5_eco_shorts.odb" : "build/$level/5_eco_round_func.odb"}]
source flow/scripts/libraries.tcl
set ::clock_tree_built 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# the first round's extraction, with the nets that bear an instance's name kept whole
source flow/scripts/eco_edits.tcl
set block [ord::get_db_block]
eco_read_spef $block build/$level/5_eco.spef build/$level/5_eco_round_${mode}_names.spef $corners "eco round"
read_sdc sdc/${level}_${mode}.sdc
set_propagated_clock [all_clocks]

source flow/scripts/routing_layers.tcl
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# nets that the func session left without wires get new guides in this session too
if {$mode eq "shift"} {
  eco_guide_unwired $block
}

proc worst {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
lassign [worst] setup hold
puts [format "eco round: $mode setup %.1f ps, hold %.1f ps" $setup $hold]

set before [eco_cells $block]

# a chain of BUFx2 between a clock pin and its net, beside the pin's cell, numbered on from any
# buffers that the chain already has
proc delay_chain {pin count prefix step_x} {
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  set step 1
  while {[$::block findInst ${prefix}_$step] ne "NULL"} {
    incr step
  }
  for {set last [expr {$step + $count}]} {$step < $last} {incr step} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set delay [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] ${prefix}_$step]
    set output [odb::dbNet_create $::block ${prefix}_$step]
    $output setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $output
    $delay setLocation [expr {$x + $step * round($step_x * $::dbu)}] $y
    $delay setPlacementStatus PLACED
    $pin disconnect
    $pin connect $output
    $net setDoNotTouch $held
    $output setDoNotTouch 1
    set net $output
  }
}

if {$mode eq "func"} {
  # clock leaves over the slew limit
  # Sign-off read 60.7 ps at TT, against its 60 ps limit, at a register of clk_h_leaf_39, a
  # BUFx12f whose sinks had 64.7 ps at SS when that corner was timed alone. The TT limit thus
  # stands at 60 * 64.7 / 60.7 = 64.0 ps at SS, and 2 ps are kept in hand for a session that
  # times SS beside FF. Every buffer that clocks registers and has a sink above that at SS gets
  # the next larger buffer of its threshold voltage. RAM clock pins are not registers to that check.
  set slew_limit 62.0
  set scene [sta::find_scene SS]
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set sink [sta::sta_to_db_pin $pin]
    if {[[[$sink getInst] getMaster] isBlock]} continue
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend leaves [[$iterm getInst] getName] $pin
      }
    }
  }
  if {![dict size $leaves]} {
    error "eco round: no buffer clocks a register"
  }
  set upsized 0
  dict for {name sinks} $leaves {
    set leaf [$block findInst $name]
    set worst 0.0
    foreach sink $sinks {
      foreach vertex [$sink vertices] {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 2])}]
        }
      }
    }
    if {$worst <= $slew_limit} continue
    set master [[$leaf getMaster] getName]
    if {![regexp {^BUFx(\d+)(f?)_ASAP7_75t_(\S+)$} $master -> size fast vt]} {
      error "eco round: $name is a $master, not a kit buffer"
    }
    set sizes {}
    foreach lib [$db getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp "^BUFx(\\d+)(f?)_ASAP7_75t_$vt\$" [$candidate getName] -> other_size other_fast]} {
          lappend sizes [list $other_size $other_fast [$candidate getName]]
        }
      }
    }
    set sizes [lsort -index 1 $sizes]
    set sizes [lsort -integer -index 0 $sizes]
    set larger [lindex $sizes [expr {[lsearch -exact -index 2 $sizes $master] + 1}] 2]
    if {$larger eq ""} {
      error [format "eco round: %s has %.1f ps at its sinks and is already the largest buffer" $name $worst]
    }
    $leaf swapMaster [$db findMaster $larger]
    incr upsized
    puts [format "eco round: %s a %s for %.1f ps at its sinks at SS" $name $larger $worst]
  }
  puts "eco round: $upsized of [dict size $leaves] clock leaf buffers upsized"

  # clk_f registers held out of the skew
  # The 50 DAC port registers (48 data, dac_frame, merged with u_clocks/quarter[1], and the
  # dac_sync capture) sit on early clk_f leaves of their own for the port's timing against the
  # clk_f pin, and the two divider flops clock straight off the clk_f mux as the sources of clk_h
  # and clk_q. None of them is delayed, and flat timing leaves them out of clk_f's skew.
  set dac_port [concat [get_fanin -to [get_ports {dac_data* dac_frame}] -startpoints_only -flat -only_cells] \
    [get_fanout -from [get_ports dac_sync] -endpoints_only -flat -only_cells]]
  set held_out {}
  foreach cell $dac_port {
    dict set held_out [get_full_name $cell] 1
  }
  if {[dict size $held_out] != 50} {
    error "eco round: [dict size $held_out] DAC port registers found, expected 50"
  }
  foreach clock {clk_h clk_q} {
    set source [sta::sta_to_db_pin [get_property [get_clocks $clock] sources]]
    if {$source eq "NULL"} {
      error "eco round: the source of $clock is no cell's pin"
    }
    set cell [$source getInst]
    for {set depth 0} {$depth < 4 && ![[$cell getMaster] isSequential]} {incr depth} {
      set driver NULL
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
      }
      if {$driver eq "NULL"} break
      set cell $driver
    }
    if {![[$cell getMaster] isSequential]} {
      error "eco round: no divider flop drives the source of $clock"
    }
    puts "eco round: [$cell getName] is the source of $clock"
    dict set held_out [$cell getName] 1
  }

  # The timer takes in the chains added so far only at its next update.
  # The mean is taken over every clk_f register, as the clocks check takes it.
  proc clk_f_arrivals {held_out} {
    sta::worst_slack_cmd max
    lassign [::clock_arrival::measure clk_f] - pins means
    set arrivals [dict create mean $means]
    foreach corner {SS FF} {
      set times {}
      dict for {pin corners} $pins {
        set name [get_full_name [sta::Pin_instance $pin]]
        dict set arrivals registers $name $corner [dict get $corners $corner]
        dict set arrivals pins $name [sta::sta_to_db_pin $pin]
        if {![dict exists $held_out $name]} {
          lappend times [dict get $corners $corner]
        }
      }
      dict set arrivals latest $corner [tcl::mathfunc::max {*}$times]
    }
    return $arrivals
  }

  proc picoseconds {arrivals key} {
    return [format "SS %.1f FF %.1f" [expr {[dict get $arrivals {*}$key SS] * 1e12}] [expr {[dict get $arrivals {*}$key FF] * 1e12}]]
  }

  # earliest allowed clock arrival
  # clk_f skew is limited to 80 ps. With its clock wires read, this session places the earliest
  # registers 2 to 3 ps further from the latest at FF than flat timing of the routed layout does
  # (rst_n_sync behind three BUFx2: 66 ps here, 70 ps flat, with the latest register at 150 and
  # 151 ps), so no register may clock more than 76 ps before the latest one at SS or FF, which
  # keeps 4 ps in hand. Registers on the tready outputs are also held by the clocks check to
  # 44 ps (5% of the period) of the mean, which this session reads within 1 ps of sign-off
  # (146.9 against 147 ps at SS), and they are kept to 40 ps before it.
  proc clk_f_floor {arrivals corner window} {
    set floor [expr {[dict get $arrivals latest $corner] - 76e-12}]
    if {$window} {
      set floor [expr {max($floor, [dict get $arrivals mean $corner] - 40e-12)}]
    }
    return $floor
  }

  proc clk_f_early {arrivals names window} {
    foreach corner {SS FF} {
      set earliest [tcl::mathfunc::min {*}[lmap name $names {dict get $arrivals registers $name $corner}]]
      if {$earliest < [clk_f_floor $arrivals $corner $window]} {
        return 1
      }
    }
    return 0
  }

  proc clk_f_report {arrivals label names} {
    set ss [lmap name $names {expr {[dict get $arrivals registers $name SS] * 1e12}}]
    set ff [lmap name $names {expr {[dict get $arrivals registers $name FF] * 1e12}}]
    puts [format "eco round: %s at SS %.1f to %.1f ps, FF %.1f to %.1f ps (clk_f mean %s, latest %s)" $label \
      [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff] \
      [picoseconds $arrivals mean] [picoseconds $arrivals latest]]
  }

  # Six BUFx2 (about 130 ps) exceed the whole spread of the clk_f registers at SS, so a register
  # or leaf that needs more is not early for want of delay.
  set most_buffers 6

  # clk_f reset registers on the trunk
  # The clk_f registers whose paths reach the tready outputs are held by the clocks check to the
  # mean clk_f arrival at every corner. Each is taken off its leaf and hung on the trunk net
  # through BUFx2, added one at a time until it stands no earlier than the floor above at SS and
  # FF. rst_f also launches the reset paths to the DAC port registers, which clock early, so
  # every buffer on it costs those paths setup.
  set trunk [$block findInst clk_f_trunk]
  if {$trunk eq "NULL"} {
    error "eco round: no clk_f_trunk"
  }
  set trunk_net [[$trunk findITerm Y] getNet]
  set arrivals [clk_f_arrivals $held_out]
  set resets {}
  set reset_cells {}
  foreach cell [get_fanin -to [get_ports {ant_tready* mon_tready*}] -startpoints_only -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $arrivals registers $name] && ![dict exists $held_out $name]} {
      lappend resets $name
      dict set reset_cells $name $cell
    }
  }
  if {![llength $resets]} {
    error "eco round: no clk_f register reaches the tready outputs"
  }
  puts "eco round: clk_f registers on the tready outputs: $resets"
  set chain 0
  foreach name $resets {
    incr chain
    set pin [dict get $arrivals pins $name]
    set net [$pin getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    puts "eco round: $name taken off [$net getName]"
    $pin disconnect
    $net setDoNotTouch $held
    set held [$trunk_net isDoNotTouch]
    $trunk_net setDoNotTouch 0
    $pin connect $trunk_net
    $trunk_net setDoNotTouch $held
    for {set count 0} {1} {incr count} {
      set arrivals [clk_f_arrivals $held_out]
      clk_f_report $arrivals "$name with $count buffers" [list $name]
      if {![clk_f_early $arrivals [list $name] 1]} break
      if {$count == $most_buffers} {
        error "eco round: $name still early behind $most_buffers buffers"
      }
      delay_chain $pin 1 clk_f_reset_round_$chain 0.6
    }
    foreach corner {SS FF} {
      if {[dict get $arrivals registers $name $corner] > [dict get $arrivals mean $corner] + 40e-12} {
        error "eco round: $name later than 40 ps after the clk_f mean at $corner"
      }
    }
    set paths [find_timing_paths -from [dict get $reset_cells $name] -to $dac_port -path_delay max]
    if {[llength $paths]} {
      puts [format "eco round: %s %d buffers from the clk_f trunk, worst setup to the DAC port registers %.1f ps" \
        $name $count [get_property [lindex $paths 0] slack]]
    } else {
      puts "eco round: $name $count buffers from the clk_f trunk"
    }
  }

  # early clk_f leaves later
  # Registers on the leaves beside the clk_f trunk buffer (u_clocks) clocked at 79 ps at SS and
  # 48 ps at FF in flat timing, those of the gearbox 140 um away at up to 190 and 152 ps, and
  # three BUFx2 put such a leaf about 65 ps later at SS. Leaves whose registers clock more than
  # 40 ps before the mean at SS, the window of the registers on the tready outputs, get BUFx2 on
  # their input one at a time until no register of theirs is earlier than the floor above. The
  # reset registers have left their leaves, and a leaf that clocks a held-out register stays.
  set skipped [concat [dict keys $held_out] $resets]
  set groups {}
  set leaf_nets {}
  dict for {name pin} [dict get $arrivals pins] {
    if {$name in $skipped} continue
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend groups [[$iterm getInst] getName] $name
        dict set leaf_nets [[$iterm getInst] getName] [$pin getNet]
      }
    }
  }
  if {![dict size $groups]} {
    error "eco round: no clk_f leaf found"
  }
  set held_pins {}
  dict for {name pin} [dict get $arrivals pins] {
    if {[dict exists $held_out $name]} {
      dict set held_pins $pin 1
    }
  }
  set early {}
  dict for {leaf_name names} $groups {
    set shared 0
    foreach iterm [[dict get $leaf_nets $leaf_name] getITerms] {
      if {[dict exists $held_pins $iterm]} {
        set shared 1
      }
    }
    set earliest [tcl::mathfunc::min {*}[lmap name $names {dict get $arrivals registers $name SS}]]
    if {!$shared && $earliest < [dict get $arrivals mean SS] - 40e-12} {
      lappend early $leaf_name
    }
  }
  puts "eco round: [llength $early] of [dict size $groups] clk_f leaves early: $early"
  foreach leaf_name $early {
    set names [dict get $groups $leaf_name]
    for {set count 0} {1} {incr count} {
      set arrivals [clk_f_arrivals $held_out]
      clk_f_report $arrivals "$leaf_name with $count buffers" $names
      if {![clk_f_early $arrivals $names 0]} break
      if {$count == $most_buffers} {
        error "eco round: $leaf_name still early behind $most_buffers buffers"
      }
      set leaf [$block findInst $leaf_name]
      set input [$leaf findITerm A]
      if {$input eq "NULL"} {
        error "eco round: $leaf_name is a [[$leaf getMaster] getName], not a buffer"
      }
      delay_chain $input 1 ${leaf_name}_delay -0.6
    }
    puts "eco round: $leaf_name $count buffers on its input"
  }

  lassign [worst] setup hold
  puts [format "eco round: func after the clock edits, setup %.1f ps, hold %.1f ps" $setup $hold]
  report_checks -path_delay max -group_path_count 1
  if {$hold < 5} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  }
  if {$setup < 10} {
    repair_timing -setup -setup_margin 10 -repair_tns 100
  }
} else {
  # scan_en is left free so that the gated registers are timed, as in the first round
  unset_case_analysis [get_ports scan_en]
  lassign [worst] setup hold
  puts [format "eco round: shift with scan_en free, setup %.1f ps, hold %.1f ps" $setup $hold]
  if {$hold < 5} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  }
}
lassign [worst] setup hold
puts [format "eco round: $mode after repair, setup %.1f ps, hold %.1f ps" $setup $hold]

eco_legalise $block $before
puts "eco round: $mode [eco_unwire $block $before] nets to route again"
global_route -end_incremental {*}[lrange $congestion 2 end]
if {$mode eq "func"} {
  write_db build/$level/5_eco_round_func.odb
  exit
}

# clk_h and clk_q trunk on M6 and M7
# The release run's trunk nets came out of detailed routing on M4 and M5 and up to 1.6 times
# their span (clk_h_trunk_0: 193 um for 125 um, the root net 349 um for 292 um), which put the
# latest top registers 55 ps later than the clock-tree stage (405 to 461 ps at SS). Every net
# from a test mux down to the leaves, gate copies, RAM clock buffers and taps loses its wires and
# is routed again on the two layers of lowest resistance (12 ohm/um, against 20 on M4 and M5),
# and so are the RAM clock nets, whose pins are on M4. The incremental router takes up only nets
# whose pins moved, and gives them no clock layers, so these nets alone go through a global route
# of their own with M6 and M7 as their layers.
set trunk_names {}
foreach inst [$block getInsts] {
  if {![regexp {^(clk_[hq]_(trunk|lanes|branch|ram)_|u_clocks/u_clk_[hq]_mux/u_mux$)} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "CLOCK"} {
      error "eco round: [$net getName] on [$inst getName] is not a clock net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend trunk_names [$net getName]
  }
}
if {[llength $trunk_names] < 50} {
  error "eco round: [llength $trunk_names] trunk nets found, expected the muxes, trunk, lane-pair and branch nets of both clocks"
}
puts "eco round: [llength $trunk_names] clk_h and clk_q trunk nets to route on M6 and M7"
set_routing_layers -signal M6-M7 -clock M6-M7
set_nets_to_route $trunk_names
global_route -allow_congestion -congestion_iterations 20 -verbose
source flow/scripts/routing_layers.tcl

set route_options [list -output_drc build/$level/5_eco_round_drc.rpt -droute_end_iter 30 -verbose 1]
eco_detailed_route $block $route_options "eco round" build/$level/5_eco_round_droute.log

eco_reroute $block build/$level/5_eco_round_drc.rpt $route_options "eco round"
write_db build/$level/5_eco_round.odb

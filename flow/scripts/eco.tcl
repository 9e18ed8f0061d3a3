# timing ECO on the routed database, from extracted parasitics
# Two sessions: func repairs electrical, clock slew, setup and hold and leaves the touched nets
# unrouted; shift then repairs hold against the shift constraints and routes what changed.
# Global routing is incremental in both, on the guides that the database keeps, so that only
# the touched nets get new guides and the detailed router leaves the other wires alone.
set level $::env(LEVEL)
set mode $::env(MODE)
set corners {SS FF}
read_db [expr {$mode eq "func" ? "build/$level/5_route.odb" : "build/$level/5_eco_func.odb"}]
source flow/scripts/libraries.tcl
set ::clock_tree_built 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
foreach corner_name $corners {
  read_spef -corner $corner_name build/$level/5_route.spef
}
read_sdc sdc/${level}_${mode}.sdc
set_propagated_clock [all_clocks]

source flow/scripts/routing_layers.tcl
source flow/scripts/eco_edits.tcl
global_route -start_incremental

# nets that the func session left without wires get new guides in this session too
set block [ord::get_db_block]
if {$mode eq "shift"} {
  eco_guide_unwired $block
}

proc worst {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
lassign [worst] setup hold
puts [format "eco: $mode setup %.1f ps, hold %.1f ps" $setup $hold]

# cells before the repair
set before [eco_cells $block]

if {$mode eq "func" && $level eq "lane"} {
  # hold margin on the crossings between the lane's two clocks
  source flow/scripts/lane_crossing_margin.tcl
  lassign [worst] setup hold
  puts [format "eco: func with the crossing margin, setup %.1f ps, hold %.1f ps" $setup $hold]
}

if {$mode eq "func"} {
  # scan enable and test mode trees
  # Both are constant in every mode, so no earlier repair saw their nets, and each drove every
  # scan flop from one port buffer. Their case analysis is lifted while repair_design buffers them.
  # The nets that this repair splits have no parasitics until they are routed, so it keeps a fifth
  # of the limit in hand: the top's repaired nets came out of the second pass up to 60% over the
  # slew limit, and the lane's scan-enable pins up to 8% over once its hold buffers were routed.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # clock leaves that span more than 60 um get the largest buffer
  # A leaf behind a clock gate stretched over 80 um and broke the 60 ps clock slew limit at TT.
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
    set xs {}
    set ys {}
    set driver NULL
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
    if {$span > 60 && $driver ne "NULL"} {
      $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      puts [format "eco: [$driver getName] upsized for a leaf of %.0f um" $span]
    }
  }
  if {$level eq "stacker"} {
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    # clk_f: a repeater for the gearbox's leaves
    # In the third pass the clk_f trunk buffer drove the gearbox's leaf buffers over one wire of
    # up to 140 um (343 ps of slew at their inputs at FF). Leaves more than 60 um away get a
    # repeater beside the RAM pair between them and the trunk.
    set trunk [$block findInst clk_f_trunk]
    set trunk_net [[$trunk findITerm Y] getNet]
    lassign [$trunk getLocation] trunk_x trunk_y
    set far {}
    foreach iterm [$trunk_net getITerms] {
      if {[$iterm getInst] eq $trunk} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $trunk_x) + abs($y - $trunk_y) > 60 * $dbu} {
        lappend far $iterm
      }
    }
    if {[llength $far]} {
      set xs [lmap iterm $far {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $far {lindex [[$iterm getInst] getLocation] 1}]
      set x [expr {($trunk_x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
      set y [expr {($trunk_y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
      # a point on a RAM or its 2 um keep-out moves along the row to the nearest free spot
      set rams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "lane" ? [$inst getBBox] : [continue]}}]
      set wanted $x
      set found 0
      for {set d 0} {$d <= 100 && !$found} {incr d} {
        foreach sign {-1 1} {
          set x [expr {$wanted + $sign * $d * $dbu}]
          set free 1
          foreach box $rams {
            if {$x > [$box xMin] - 2 * $dbu && $x < [$box xMax] + 2 * $dbu && $y < [$box yMax] + 2 * $dbu} {
              set free 0
            }
          }
          if {$free} {
            set found 1
            break
          }
        }
      }
      # the hand-built clock nets are held against repair; the hold is lifted for these edits
      $trunk_net setDoNotTouch 0
      set repeater [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] clk_f_gearbox_repeat]
      set output [odb::dbNet_create $block clk_f_gearbox_repeat]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $trunk_net
      [$repeater findITerm Y] connect $output
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
      }
      $repeater setLocation [expr {round($x)}] [expr {round($y)}]
      $repeater setPlacementStatus PLACED
      $output setDoNotTouch 1
      $trunk_net setDoNotTouch 1
      puts [format "eco: clk_f repeater for %d leaves at %.1f %.1f um" [llength $far] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }

    # clk_f reset registers later on their clock
    # u_clocks/rst_f and u_clocks/u_rst_sync/rst_n_sync reach the tready outputs, so the clocks
    # check holds them within 5% of the period (44 ps) of the mean clk_f arrival, which the 192
    # gearbox registers set; on the leaf at the trunk they were 80 ps early in the third pass.
    # Three fixed buffers took them 64 ps later, and rst_f's reset path to the DAC registers, which
    # are clocked early by design, then missed setup by 22 ps at SS. Buffers are now added one at a
    # time until both registers stand 28 ps before the mean at SS, as this session reads it with
    # the gearbox repeater in place; at most four.
    set pins {}
    foreach inst [$block getInsts] {
      if {[regexp {^u_clocks/(rst_f|u_rst_sync/rst_n_sync)\$} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend pins [$inst findITerm CLK]
      }
    }
    if {[llength $pins] != 2} {
      error "eco: [llength $pins] clk_f reset registers found, expected rst_f and rst_n_sync"
    }
    lassign [::clock_arrival::measure clk_f] - latencies means
    set reset_pins {}
    dict for {pin corners} $latencies {
      if {[sta::sta_to_db_pin $pin] in $pins} {
        lappend reset_pins $pin
      }
    }
    if {[llength $reset_pins] != 2} {
      error "eco: [llength $reset_pins] clk_f reset register clock pins found in the timer, expected 2"
    }
    set target [expr {[dict get $means SS] - 28e-12}]
    proc reset_clock_arrival {pins} {
      sta::worst_slack_cmd max
      set times {}
      foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        lappend times [dict get [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] clk_f SS]
      }
      return [tcl::mathfunc::min {*}$times]
    }
    set net [[lindex $pins 0] getNet]
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    set step 0
    while 1 {
      set arrival [reset_clock_arrival $reset_pins]
      puts [format "eco: clk_f reset registers at %.1f ps with %d buffers, mean %.1f ps at SS" \
        [expr {$arrival * 1e12}] $step [expr {[dict get $means SS] * 1e12}]]
      if {$arrival >= $target || $step == 4} break
      incr step
      $net setDoNotTouch 0
      set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] clk_f_reset_delay_$step]
      set output [odb::dbNet_create $block clk_f_reset_delay_$step]
      $output setSigType CLOCK
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $output
      $delay setLocation [expr {$x + $step * round(0.6 * $dbu)}] $y
      $delay setPlacementStatus PLACED
      foreach pin $pins {
        $pin disconnect
        $pin connect $output
      }
      $net setDoNotTouch 1
      set net $output
    }
    $net setDoNotTouch 1
    puts "eco: $step buffers on the clocks of u_clocks/rst_f and rst_n_sync"

    # long-wire buffers
    # repair_design sized one of its buffers for a 112 um net without its parasitics (336 ps of
    # slew at SS in the third pass): a buffer of a wire chain that drives more than 80 um is a
    # BUFx4 at least.
    foreach inst [$block getInsts] {
      if {![regexp {^wire\d+$} [$inst getName]] || ![string match BUFx2_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      set xs {}
      set ys {}
      foreach iterm [$output getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > 80 * $dbu} {
        $inst swapMaster [$db findMaster [regsub {^BUFx2_} [[$inst getMaster] getName] BUFx4_]]
        puts "eco: [$inst getName] a BUFx4 for its long wire"
      }
    }
  }

  # Hold is repaired to 5 ps, as at the top. The nets that this repair adds have no parasitics
  # here (one stream input read 12 ps less in the final extraction than in this session), so the
  # lane's second round repairs what a full extraction still finds failing.
  if {$level eq "lane" && ($setup < 0 || $hold < 0)} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5
    repair_timing -setup -setup_margin 5 -repair_tns 100
  }
  # The top is judged after its clock edits. Its second ECO read the path from u_clocks/rst_f to
  # the DAC registers 28 ps better than sign-off did (new nets have no parasitics in this
  # session), so setup is repaired to 25 ps here.
  if {$level eq "stacker"} {
    lassign [worst] setup hold
    puts [format "eco: func after the clock edits, setup %.1f ps, hold %.1f ps" $setup $hold]
    if {$hold < 5} {
      repair_timing -hold -hold_margin 5 -max_buffer_percent 5
    }
    if {$setup < 25} {
      repair_timing -setup -setup_margin 25 -repair_tns 100
    }
  }
} else {
  # In shift mode the top's bus registers change at every scan_clk edge, so the lane's bus inputs
  # lose the multicycle hold of functional mode and need their own delay. The timer passes no
  # clock through a clock gate whose SE is held at 1, so scan_en is left free here to time the
  # gated registers as sign-off does.
  unset_case_analysis [get_ports scan_en]
  lassign [worst] setup hold
  puts [format "eco: shift with scan_en free, setup %.1f ps, hold %.1f ps" $setup $hold]
  if {$hold < 0} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  }
}

eco_legalise $block $before
puts "eco: $mode [eco_unwire $block $before] nets to route again"
global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file build/$level/5_eco_${mode}_congestion.rpt
if {$mode eq "func"} {
  write_db build/$level/5_eco_func.odb
  exit
}

if {![eco_unrouted $block]} {
  puts "eco: nothing to route"
  write_db build/$level/5_eco.odb
  exit
}

set route_options [list -output_drc build/$level/5_eco_drc.rpt -droute_end_iter [expr {$level eq "lane" ? 64 : 30}] -verbose 1]
eco_detailed_route $block $route_options eco build/$level/5_eco_droute.log

eco_reroute $block build/$level/5_eco_drc.rpt $route_options eco
write_db build/$level/5_eco.odb

# last ECO step of the top: a faster threshold voltage on the cells of late setup paths, then
# larger cells where that is not enough, and hold buffers, all timed on a full extraction
# The second round's repair reads the nets that it adds without parasitics, and its choices move
# with any change before it. In the release run of commit 82a54a2 it left the paths from
# u_clocks/rst_f to the DAC registers at -22.3 ps of setup at SS in sign-off (+12.0 ps in trial D
# of the same round), through a chain of ten buffers of which rst_f itself and six were LVT or RVT.
# This step reads the round's database with its full extraction at SS and FF, and swaps every LVT
# or RVT cell on the data path of a func path under the margin at SS to its SLVT twin. A twin has the same
# footprint and pins, so no wire changes.
set level $::env(LEVEL)
set corners {SS FF}
set margin 15.0
read_db build/$level/5_eco_round.odb
source flow/scripts/libraries.tcl
set ::clock_tree_built 1
source flow/scripts/eco_edits.tcl
eco_read_spef [ord::get_db_block] build/$level/5_eco_round.spef build/$level/5_eco_vt_names.spef $corners "eco vt"
read_sdc sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set db [ord::get_db]
set block [ord::get_db_block]

proc worst {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
lassign [worst] setup hold
puts [format "eco vt: before, setup %.1f ps, hold %.1f ps" $setup $hold]
set hold_before $hold

set swapped {}
for {set pass 1} {$pass <= 5} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner SS -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin]
  set count 0
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    # The endpoint register keeps its cell, and so do the clock cells of the launch path, whose
    # arrival the clocks check holds, and the hold buffers, which are slow on purpose.
    foreach pin [lrange $pins 0 end-1] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[regexp {(^|/)hold\d+$} [$inst getName]]} continue
      set clock_cell 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(\S+)_ASAP7_75t_[LR]$} $master -> cell]} continue
      set twin [$db findMaster ${cell}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      lappend swapped "[$inst getName] $master"
      incr count
    }
  }
  lassign [worst] setup hold
  puts [format "eco vt: pass $pass, [llength $ends] endpoints under %.0f ps, $count cells to SLVT, setup %.1f ps, hold %.1f ps" \
    $margin $setup $hold]
  if {$count == 0} break
}
foreach entry $swapped {
  puts "eco vt: [lindex $entry 0] from [lindex $entry 1]"
}

# The routed database is taken as it stands after the swaps: the steps below move cells, and
# only theirs are routed again.
source flow/scripts/routing_layers.tcl
global_route -start_incremental
set before [eco_cells $block]

# larger cells
# In the 1.1 release run the swaps left setup at -107.0 ps here and -61.1 ps in sign-off, on the
# paths from u_clocks/rst_f to the DAC registers, lane_rst_n and the bridge's write data. Their
# worst cells were BUFx2 that the second round's hold repair had put on rst_f's net, timed there
# without the wires that they drive (hold12646: 30 fF, 116 ps and 244 ps of slew at SS). Here
# every net but the ones that a resized cell moves has its extracted wires, so the repair only
# resizes cells: it adds, removes and clones none, and swaps no pins. On the 1.1 round's database
# 21 cells took setup from -129.7 to +19.4 ps.
if {$setup < $margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal
  lassign [worst] setup hold
  puts [format "eco vt: after resizing, setup %.1f ps, hold %.1f ps" $setup $hold]
}

# hold buffers for what is left under 5 ps at FF
if {$hold < 5} {
  repair_timing -hold -hold_margin 5 -max_buffer_percent 1
  lassign [worst] setup hold
  puts [format "eco vt: after hold repair, setup %.1f ps, hold %.1f ps" $setup $hold]
}
if {$hold < 0 && $hold < $hold_before} {
  error [format "eco vt: hold fell from %.1f to %.1f ps" $hold_before $hold]
}
report_checks -path_delay max -corner SS -group_path_count 1 -format end
report_checks -path_delay min -corner FF -group_path_count 1 -format end

# The threshold-voltage twins keep their footprint; resized cells and hold buffers are placed
# and their nets routed again.
eco_legalise $block $before
puts "eco vt: [eco_unwire $block $before] nets to route again"
global_route -end_incremental {*}[lrange $congestion 2 end]
set route_options [list -output_drc build/$level/5_eco_vt_drc.rpt -droute_end_iter 30 -verbose 1]
eco_detailed_route $block $route_options "eco vt" build/$level/5_eco_vt_droute.log
eco_reroute $block build/$level/5_eco_vt_drc.rpt $route_options "eco vt"
write_db build/$level/5_eco_vt.odb

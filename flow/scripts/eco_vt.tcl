# last ECO step of the top: a faster threshold voltage on the cells of late setup paths
# The second round's repair reads the nets that it adds without parasitics, and its choices move
# with any change before it. In the release run of commit 82a54a2 it left the paths from
# u_clocks/rst_f to the DAC registers at -22.3 ps of setup at SS in sign-off (+12.0 ps in trial D
# of the same round), through a chain of ten buffers of which rst_f itself and six were LVT or RVT.
# This step reads the round's database with its full extraction at SS and FF, and swaps every LVT
# or RVT cell on the data path of a func path under the margin at SS to its SLVT twin. A twin has the same
# footprint and pins, so no wire changes and the routed database stays as it is.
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

set db [ord::get_db]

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
if {$hold < 0 && $hold < $hold_before} {
  error [format "eco vt: hold fell from %.1f to %.1f ps" $hold_before $hold]
}
report_checks -path_delay max -corner SS -group_path_count 1 -format end
write_db build/$level/5_eco_vt.odb

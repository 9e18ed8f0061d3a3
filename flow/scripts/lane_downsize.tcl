# area recovery of the lane after its clock tree
# Sourced by cts.tcl for the lane after its timing repair, on the placement estimate. The lane
# meets its clocks with room to spare (over 300 ps of setup at SS at global route, on the
# 1,777.8 ps clk_h period), while its utilisation target is 58% with the taps. Logic gates
# whose every path keeps at least downsize_slack of setup at SS take the next smaller cell of the
# same function and threshold voltage, most slack first, until downsize_area is recovered. Most
# of them are XNOR2x2 and XOR2x2 (0.160 um2), whose smaller twins are XNOR2xp5 and XOR2xp5
# (0.131 um2), and NAND2x1 and NOR2x1, which become NAND2xp5 and NOR2xp33. The flow bars the
# weaker cells from synthesis and repair (*xp*), so they are placed here by name. Buffers and
# inverters, which carry the long wires, registers and clock cells are left alone. The cells
# keep their origins, so the placement stays legal. The repairs at global route, in the next
# stage, restore any slew, setup or hold that a swap breaks (the resizer of this session stops
# on nets that a swap outside it leaves without fresh parasitics).
set downsize_slack 700
set downsize_area 120
# A smaller gate loads its driver less, so paths through that driver gain speed; gates on paths
# with little hold are left alone.
set downsize_hold 30

set db [ord::get_db]
set block [ord::get_db_block]

# the next smaller cell of the same function and threshold voltage, a stronger one on a tie
proc next_smaller {name} {
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(L|R|SL)$} $name -> base size - vt]} {
    return ""
  }
  set master [$::db findMaster $name]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  set best_width 0
  set best_drive 0
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^${base}x(p?\[0-9\]+(p\[0-9\]+)?)_ASAP7_75t_${vt}\$" [$other getName] -> other_size]} continue
      if {[$other getWidth] >= [$master getWidth]} continue
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
      set drive [expr {[string index $other_size 0] eq "p" ? "0.[string range $other_size 1 end]" : [string map {p .} $other_size]}]
      if {[$other getWidth] > $best_width || ([$other getWidth] == $best_width && $drive > $best_drive)} {
        set best [$other getName]
        set best_width [$other getWidth]
        set best_drive $drive
      }
    }
  }
  return $best
}

sta::worst_slack_cmd max
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set smaller [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]
      || [regexp {^(BUF|INV|HB|TIE|ICG|DHL|DLL)} $name]} continue
  if {![dict exists $smaller $name]} {
    dict set smaller $name [next_smaller $name]
  }
  set target [dict get $smaller $name]
  if {$target eq ""} continue
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1} continue
  set net [[lindex $outputs 0] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set pin [sta::find_pin [$inst getName]/[[[lindex $outputs 0] getMTerm] getName]]
  set slack [get_property $pin slack_max]
  set hold_slack [get_property $pin slack_min]
  if {$slack eq "" || $slack < $downsize_slack || $hold_slack eq "" || $hold_slack < $downsize_hold} continue
  set saving [expr {double([$master getWidth] - [[$db findMaster $target] getWidth]) * [$master getHeight] \
                      / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
  lappend candidates [list $slack [$inst getName] $target $saving]
}

set recovered 0.0
set swaps [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$recovered >= $downsize_area} break
  lassign $candidate slack inst_name target saving
  set inst [$block findInst $inst_name]
  dict incr swaps "[[$inst getMaster] getName] to $target"
  $inst swapMaster [$db findMaster $target]
  set recovered [expr {$recovered + $saving}]
}
puts [format "downsize: %d of %d candidates with %d ps of setup swapped, %.1f um2 recovered" \
  [tcl::mathop::+ 0 {*}[dict values $swaps]] [llength $candidates] $downsize_slack $recovered]
dict for {pair count} $swaps {
  puts "downsize: $count $pair"
}
if {$recovered < $downsize_area} {
  puts [format "downsize: only %.1f of %d um2 found" $recovered $downsize_area]
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "downsize: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before $setup_after $hold_before $hold_after]

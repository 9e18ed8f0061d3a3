# the top's clock distribution, built by hand
# Sourced by cts.tcl with the placed top loaded. clk_h and clk_q each run from their test mux
# through a root buffer beside it into a balanced tree along the spine (two quarters, four
# pairs, eight taps), one tap under each lane's clock pins. Every tap drives its lane's pin, the
# RAM clocks of its pair and one level of leaf buffers or cloned clock gates over the top's
# registers of its strip, so that top registers and lane pins see the same number of stages.
# clk_f takes one root buffer and one level of leaves, the dividers sit on the clk_f mux itself,
# and hclk takes repeaters along its root wire and one level of leaves.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst x y} {
  $inst setLocation [dbu [expr {$x - [um [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  lappend ::clock_nets $output
  return $output
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "trunk: [$net getName] has no driver"
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Placement's repair_design may have buffered a clock net while the clocks were ideal.
proc strip_buffers {net} {
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {(^|/)(wire|load_slew|split|rebuffer)\d+$} [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $net
      }
      puts "trunk: [$inst getName] taken off [$net getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set found 1
      break
    }
  }
}

# every load of a net but its driver, taken off it
proc take_sinks {net} {
  set driver [driver_iterm $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  return $sinks
}

proc sink_position {iterm} {
  return [centre [[$iterm getInst] getBBox]]
}

# A leaf group (one with a span) whose box overlaps a RAM is split further. In the 1.1 and 1.2 release runs the leaf
# clk_h_leaf_64 held registers on both sides of u_cal1/u_ram, and its wire round the RAM gave
# 117.8 ps of clock pin slew at TT (limit 60) and the latest clk_h top registers (426.9 ps).
set ::ram_boxes {}
proc spans_ram {xs ys} {
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $::ram_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Sinks are split at the median of the longer side until each group has at most `size`, which
# keeps the groups compact and their counts even.
proc split_groups {sinks size {span 1e9}} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {list $iterm {*}[sink_position $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && max($width, $height) <= $span && ($span >= 1e9 || ![spans_ram $xs $ys])} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $index $points]
  set groups [expr {max(2, int(ceil(double([llength $sinks]) / $size)))}]
  set half [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_groups $low $size $span] [split_groups $high $size $span]]
}

proc group_centre {group} {
  set xs {}
  set ys {}
  foreach iterm $group {
    lassign [sink_position $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# one leaf buffer a group, each at its group's centre
proc add_leaves {prefix master input sinks size} {
  set count 0
  foreach group [split_groups $sinks $size $::leaf_span] {
    lassign [group_centre $group] x y
    set output [add_buffer ${prefix}_leaf_$count $master $x $y $input]
    foreach iterm $group {
      $iterm connect $output
    }
    incr count
  }
  return $count
}

set ::clock_nets {}
set ::leaf_size 24
# A leaf also spans at most 40 um. In the second pass one clk_f leaf held the u_clocks registers
# and gearbox registers 120 um away, and broke the 60 ps clock slew limit at TT (85 ps).
set ::leaf_span 40.0
# A gate copy is slower than a leaf buffer, so it takes fewer registers.
set ::gate_size 16

foreach name {clk_f hclk} {
  strip_buffers [[$block findBTerm $name] getNet]
}
foreach name {clk_f_root hclk_root clk_h_root clk_q_root} {
  strip_buffers [$block findNet $name]
}

# divider paths and test muxes in SLVT
set root_paths {}
foreach clock {clk_h clk_q} {
  set root [$block findNet ${clock}_root]
  if {$root eq "NULL"} {
    error "trunk: no net ${clock}_root"
  }
  set mux [[driver_iterm $root] getInst]
  set path [list $mux]
  set net [[$mux findITerm A1] getNet]
  while {1} {
    set inst [[driver_iterm $net] getInst]
    lappend path $inst
    if {[[$inst getMaster] isSequential]} break
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  foreach inst $path {
    set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
    # The inverter behind the divider flop's QN also drives the divider's own logic on clk_q,
    # which made that path 14 ps slower than clk_h's with the smallest inverter.
    if {[string match INV* $name]} {
      set name INVx3
    }
    $inst swapMaster [$db findMaster ${name}_ASAP7_75t_SL]
  }
  dict set root_paths $clock $path
  puts "trunk: $clock root path [lmap inst $path {$inst getName}] in SLVT"
}

# clock roots beside their pins
# The clk_f mux, both dividers with their buffers and test muxes stand at the clk_f pin, and the
# hclk mux at the hclk pin, so that no root net crosses the spine.
proc pin_centre {name} {
  return [centre [[$::block findBTerm $name] getBBox]]
}

set core [$block getCoreArea]
set core_south [um [$core yMin]]
set core_west [um [$core xMin]]
lassign [pin_centre clk_f] clk_f_x clk_f_y
set clk_f_mux [[driver_iterm [$block findNet clk_f_root]] getInst]
set hclk_mux [[driver_iterm [$block findNet hclk_root]] getInst]
foreach inst [list $clk_f_mux $hclk_mux] {
  set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
  $inst swapMaster [$db findMaster ${name}_ASAP7_75t_SL]
}
place_at $clk_f_mux $clk_f_x [expr {$core_south + 0.54}]
lassign [pin_centre hclk] hclk_x hclk_y
$hclk_mux setLocation [dbu [expr {$core_west + 0.5}]] [dbu $hclk_y]
$hclk_mux setPlacementStatus PLACED
set offset -3.0
foreach clock {clk_h clk_q} {
  set row 1.08
  foreach inst [dict get $root_paths $clock] {
    place_at $inst [expr {$clk_f_x + $offset}] [expr {$core_south + $row}]
    set row [expr {$row + 0.54}]
  }
  set offset 3.0
}

# lanes from west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $lanes]
if {[llength $lanes] != 8} {
  error "trunk: [llength $lanes] lanes, expected 8"
}

# The trunk runs on one row in the free band between the RAMs' north edge and the lanes, 10 um
# below the lanes' south edge. At 3 um below it shared the band where every lane bus leaves its
# pins, and the routed trunk nets came out up to twice their length.
set lane_south [um [[[lindex $lanes 0] getBBox] yMin]]
set row_height 0.27
set trunk_y [expr {$core_south + floor(($lane_south - 10.0 - $core_south) / $row_height) * $row_height}]
set ram_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "lane"} {
    set ram_north [expr {max($ram_north, [um [[$inst getBBox] yMax]])}]
    set box [$inst getBBox]
    lappend ::ram_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {$trunk_y < $ram_north + 1.0} {
  error "trunk: the trunk row at $trunk_y um runs over the RAMs (north edge $ram_north um)"
}

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set trunk_insts {}
foreach clock {clk_h clk_q} {
  set root [$block findNet ${clock}_root]
  set sinks [take_sinks $root]

  # tap positions under the lane pins, then the tree levels between them
  set taps {}
  foreach lane $lanes {
    lappend taps [lindex [centre [[$lane findITerm $clock] getBBox]] 0]
  }
  set quads [list [expr {([lindex $taps 0] + [lindex $taps 3]) / 2}] [expr {([lindex $taps 4] + [lindex $taps 7]) / 2}]]
  set centre_x [expr {([lindex $quads 0] + [lindex $quads 1]) / 2}]
  set mux [lindex [dict get $root_paths $clock] 0]
  lassign [centre [$mux getBBox]] mux_x mux_y

  # the root stands beside its mux, halfway between the quarters
  set root_out [add_buffer ${clock}_trunk_root $trunk_master $centre_x [expr {$mux_y + 0.81}] $root]
  # Each quarter feeds its two pair buffers, which drive the top's registers and RAMs, and two
  # lane-pair buffers beside them, which drive only the taps of two lanes. On a shared pair net the
  # register branches of the synthesis bank slowed the clk_h taps: routed, lanes 3 to 5 had clk_h
  # 29 to 38 ps after clk_q. Apart, both clocks reach every lane pin through the same four cells
  # with the same loads.
  set pairs {}
  set lane_pairs {}
  foreach quad {0 1} {
    set quad_out [add_buffer ${clock}_trunk_$quad $trunk_master [lindex $quads $quad] $trunk_y $root_out]
    foreach pair {0 1} {
      set index [expr {2 * $quad + $pair}]
      set pair_x [expr {([lindex $taps [expr {2 * $index}]] + [lindex $taps [expr {2 * $index + 1}]]) / 2}]
      lappend pairs [add_buffer ${clock}_trunk_${quad}_$pair $trunk_master $pair_x $trunk_y $quad_out]
      lappend lane_pairs [add_buffer ${clock}_lanes_${quad}_$pair $trunk_master $pair_x [expr {$trunk_y - 0.54}] $quad_out]
    }
  }
  set clock_taps {}
  foreach lane_index {0 1 2 3 4 5 6 7} {
    lappend clock_taps [add_buffer ${clock}_tap_$lane_index $trunk_master [lindex $taps $lane_index] $trunk_y \
      [lindex $lane_pairs [expr {$lane_index / 2}]]]
  }

  proc nearest_strip {taps x} {
    set nearest 0
    foreach index {1 2 3 4 5 6 7} {
      if {abs([lindex $taps $index] - $x) < abs([lindex $taps $nearest] - $x)} {
        set nearest $index
      }
    }
    return $nearest
  }

  # lane pins on the taps, RAMs and registers by strip, clock gates apart
  set strips [dict create]
  set rams [dict create]
  set gates {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set strip [nearest_strip $taps [lindex [sink_position $iterm] 0]]
    if {[$master getName] eq "lane"} {
      $iterm connect [lindex $clock_taps [lsearch $lanes $inst]]
    } elseif {[$master getType] eq "BLOCK"} {
      dict lappend rams $strip $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } else {
      dict lappend strips $strip $iterm
    }
  }

  # RAM clock pins on a buffer of their own at the tap level
  # On a leaf net a RAM was clocked up to 300 ps after the registers that drive its inputs, and
  # hold repair could not close it. At the tap level it clocks one leaf stage before them, which
  # costs setup of a 3.5 ns clk_q path only. On the lane's own tap it made that lane's clk_q pin
  # 16 ps later than the others.
  dict for {strip pins} $rams {
    lassign [group_centre $pins] x y
    set output [add_buffer ${clock}_ram_$strip $trunk_master $x [expr {min($y, $trunk_y)}] [lindex $pairs [expr {$strip / 2}]]]
    foreach iterm $pins {
      $iterm connect $output
      puts "trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$output getName]"
    }
  }

  # leaf buffers, their inputs left open until the branches are built
  set leaf_inputs [dict create]
  set leaves 0
  dict for {strip members} $strips {
    foreach group [split_groups $members $::leaf_size $::leaf_span] {
      lassign [group_centre $group] x y
      set inst [odb::dbInst_create $block $leaf_master ${clock}_leaf_$leaves]
      set output [odb::dbNet_create $block ${clock}_leaf_$leaves]
      $output setSigType CLOCK
      lappend ::clock_nets $output
      [$inst findITerm Y] connect $output
      foreach iterm $group {
        $iterm connect $output
      }
      place_at $inst $x $y
      dict lappend leaf_inputs $strip [$inst findITerm A]
      incr leaves
    }
  }

  # clock gates cloned at the leaves
  # Each gate is copied once for every group of its registers, with the same enable and test
  # enable, and each copy takes a leaf buffer's place. A single gate with a tree behind it had
  # clocked its registers 200 ps after the rest of clk_q.
  foreach gate_clock $gates {
    set gate [$gate_clock getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set registers [take_sinks $gated]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    $gate swapMaster $gate_master
    set count 0
    foreach group [split_groups $registers $::gate_size $::leaf_span] {
      lassign [group_centre $group] x y
      if {$count == 0} {
        set copy $gate
        set output $gated
      } else {
        set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$count]
        set output [odb::dbNet_create $block [$gated getName]_copy$count]
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test_enable
        [$copy findITerm GCLK] connect $output
      }
      $output setSigType CLOCK
      lappend ::clock_nets $output
      foreach iterm $group {
        $iterm connect $output
      }
      place_at $copy $x $y
      dict lappend leaf_inputs [nearest_strip $taps $x] [$copy findITerm CLK]
      incr count
    }
    puts "trunk: [$gate getName] in $count copies for [llength $registers] registers"
  }

  # branches from the pair level, at most ten leaves each
  # A strip of the synthesis bank holds over a thousand clk_h registers, and one tap driving its
  # 49 leaves put them 80 ps behind the light strips.
  set branches 0
  dict for {strip inputs} $leaf_inputs {
    foreach group [split_groups $inputs 10] {
      lassign [group_centre $group] x y
      set output [add_buffer ${clock}_branch_$branches $trunk_master $x $y [lindex $pairs [expr {$strip / 2}]]]
      foreach iterm $group {
        $iterm connect $output
      }
      incr branches
    }
  }
  puts "trunk: $clock [llength $sinks] sinks, $leaves leaf buffers, [llength $gates] gates, $branches branches, taps at [lmap x $taps {format %.2f $x}] um, trunk at y $trunk_y um"
}

# clk_f: dividers on the mux, every other register one root buffer and one leaf below it
# The DAC registers keep their own leaves, so that the port's flops stay within one group each.
source flow/scripts/stacker_dac.tcl
set clk_f_root [$block findNet clk_f_root]
set dividers [lmap clock {clk_h clk_q} {[lindex [dict get $root_paths $clock] end] findITerm CLK}]
set dac_registers [lmap path [dac_port_paths] {[lindex [lindex $path 1] end] getName}]
set sinks [take_sinks $clk_f_root]
set dac_sinks {}
set other_sinks {}
foreach iterm $sinks {
  if {$iterm in $dividers} {
    $iterm connect $clk_f_root
  } elseif {[[$iterm getInst] getName] in $dac_registers} {
    lappend dac_sinks $iterm
  } else {
    lappend other_sinks $iterm
  }
}
if {[llength $dac_sinks] != 50} {
  error "trunk: [llength $dac_sinks] DAC registers on clk_f_root, expected 50"
}
lassign [centre [$clk_f_mux getBBox]] mux_x mux_y
set clk_f_trunk [add_buffer clk_f_trunk $trunk_master $mux_x [expr {$mux_y + 0.27}] $clk_f_root]
set leaves [add_leaves clk_f_dac $leaf_master $clk_f_trunk $dac_sinks $::leaf_size]
incr leaves [add_leaves clk_f $leaf_master $clk_f_trunk $other_sinks $::leaf_size]
puts "trunk: clk_f [llength $sinks] sinks, dividers on the mux, $leaves leaf buffers"

# hclk repeaters and leaves
# The hclk mux stands at the hclk pin on the west edge and most hclk registers at 320 to 360 um,
# so the mux drove 360 um of root wire into the first tree buffer (683 ps of slew in the second
# pass). The root wire gets a repeater every 80 um or less, the last one at the centre of those
# registers' leaf buffers.
# The placer puts the AHB slave's write-data registers beside the hwdata pins at the west edge,
# and the tree builder, given both groups, left the leaf buffers of those registers at x = 228 um,
# 190 um from them (487.6 ps of clock pin slew at FF in the 1.1 release run). The tree is built
# by hand like clk_f's: the sinks are split into regions wherever two neighbours along x lie more
# than 80 um apart, and each region's groups of at most 24 registers and 40 um get a leaf buffer
# at their centre. The largest region's leaves hang on the root wire's last repeater. Every other
# region's leaves hang on a branch buffer at the centre of its leaves, fed from the repeater (or the mux) nearest
# to it, with BUFx2 at the branch's input until its registers clock no earlier than the largest
# region's at SS and FF, so that hclk keeps one insertion delay (skew target 80 ps).
set hclk_root [$block findNet hclk_root]
set hclk_sinks [take_sinks $hclk_root]
set hclk_regions {}
set region {}
set last_x ""
foreach point [lsort -real -index 1 [lmap iterm $hclk_sinks {list $iterm {*}[sink_position $iterm]}]] {
  lassign $point iterm x
  if {$last_x ne "" && $x - $last_x > 80.0} {
    lappend hclk_regions $region
    set region {}
  }
  lappend region $iterm
  set last_x $x
}
lappend hclk_regions $region
set main_region [lindex [lsort -integer -decreasing -index 0 [lmap r $hclk_regions {list [llength $r] $r}]] 0 1]
# the centre of a region's leaf buffers, so that their wires from it come out about even
proc leaf_centre {region} {
  set xs {}
  set ys {}
  foreach group [split_groups $region $::leaf_size $::leaf_span] {
    lassign [group_centre $group] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
lassign [leaf_centre $main_region] hclk_sink_x hclk_sink_y
set hclk_mux_out [$hclk_mux findITerm Y]
lassign [centre [$hclk_mux getBBox]] hclk_mux_x hclk_mux_y
# the nets along the root wire and the place of each one's driver
set hclk_chain [list [list [$hclk_mux_out getNet] $hclk_mux_x $hclk_mux_y]]
# the last repeater stands at the centre of the largest region's leaves
set steps [expr {int(ceil((abs($hclk_sink_x - $hclk_mux_x) + abs($hclk_sink_y - $hclk_mux_y)) / 80.0)) + 1}]
if {$steps > 1} {
  $hclk_mux_out disconnect
  set hclk_net [odb::dbNet_create $block hclk_mux_out]
  $hclk_net setSigType CLOCK
  lappend ::clock_nets $hclk_net
  $hclk_mux_out connect $hclk_net
  set hclk_chain [list [list $hclk_net $hclk_mux_x $hclk_mux_y]]
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / ($steps - 1)}]
    set repeater [odb::dbInst_create $block $trunk_master hclk_repeat_$step]
    [$repeater findITerm A] connect $hclk_net
    if {$step == $steps - 1} {
      set hclk_net $hclk_root
    } else {
      set hclk_net [odb::dbNet_create $block hclk_repeat_$step]
      $hclk_net setSigType CLOCK
      lappend ::clock_nets $hclk_net
    }
    [$repeater findITerm Y] connect $hclk_net
    set x [expr {$hclk_mux_x + $fraction * ($hclk_sink_x - $hclk_mux_x)}]
    set y [expr {$hclk_mux_y + $fraction * ($hclk_sink_y - $hclk_mux_y)}]
    # a repeater that would fall on a RAM goes to the band above the RAMs
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq "lane"} continue
      set box [$inst getBBox]
      if {$x > [um [$box xMin]] - 1.0 && $x < [um [$box xMax]] + 1.0 && $y < [um [$box yMax]] + 1.0} {
        set y [expr {$ram_north + 1.08}]
      }
    }
    place_at $repeater $x $y
    lappend trunk_insts $repeater
    lappend hclk_chain [list $hclk_net $x $y]
  }
}
set hclk_leaves [add_leaves hclk $leaf_master $hclk_root $main_region $::leaf_size]
set hclk_branches {}
set branch 0
foreach region $hclk_regions {
  if {$region eq $main_region} continue
  lassign [leaf_centre $region] x y
  set nearest [lindex [lsort -real -index 0 [lmap link $hclk_chain {
    list [expr {abs([lindex $link 1] - $x) + abs([lindex $link 2] - $y)}] [lindex $link 0]}]] 0 1]
  set output [add_buffer hclk_branch_$branch $trunk_master $x $y $nearest]
  set inst [$block findInst hclk_branch_$branch]
  lappend trunk_insts $inst
  dict set hclk_branches $branch [list $inst [lmap iterm $region {[$iterm getInst] getName}]]
  incr hclk_leaves [add_leaves hclk_branch_$branch $leaf_master $output $region $::leaf_size]
  incr branch
}
puts "trunk: hclk [llength $hclk_sinks] sinks in [llength $hclk_regions] regions, root wire in $steps pieces to\
  [format {%.1f %.1f} $hclk_sink_x $hclk_sink_y] um, $hclk_leaves leaf buffers, [dict size $hclk_branches] branches"

# branch delays
# The placement's wire estimate times the tree, with M5's resistance on clock nets as set above.
if {[dict size $hclk_branches]} {
  set_propagated_clock [get_clocks hclk]
  estimate_parasitics -placement
  set main_names {}
  foreach iterm $main_region {
    dict set main_names [[$iterm getInst] getName] 1
  }
  set delay_master [$db findMaster BUFx2_ASAP7_75t_SL]
  proc hclk_region_means {names} {
    lassign [::clock_arrival::measure hclk] - pins -
    set sums {}
    dict for {pin corners} $pins {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      foreach {key wanted} [list main [dict exists $::main_names_ $name] region [expr {$name in $names}]] {
        if {!$wanted} continue
        foreach corner {SS FF} {
          dict lappend sums $key $corner [dict get $corners $corner]
        }
      }
    }
    set means {}
    foreach key {main region} {
      foreach corner {SS FF} {
        set values [dict get $sums $key $corner]
        dict set means $key $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
      }
    }
    return $means
  }
  set ::main_names_ $main_names
  # The largest region's delay is mostly wire and a BUFx2's mostly cell, so the two scale apart
  # between SS and FF; the branch keeps the count of BUFx2 that leaves the smaller gap at the
  # worse of the two corners.
  proc hclk_gap {means} {
    return [expr {max(abs([dict get $means main SS] - [dict get $means region SS]),
                      abs([dict get $means main FF] - [dict get $means region FF]))}]
  }
  proc hclk_report {branch count means} {
    puts [format "trunk: hclk_branch_%d with %d BUFx2, registers at SS %.1f ps, FF %.1f ps (largest region SS %.1f, FF %.1f)" \
      $branch $count [dict get $means region SS] [dict get $means region FF] [dict get $means main SS] [dict get $means main FF]]
  }
  dict for {branch entry} $hclk_branches {
    lassign $entry inst names
    set count 0
    set means [hclk_region_means $names]
    hclk_report $branch $count $means
    while {[dict get $means region SS] < [dict get $means main SS] || [dict get $means region FF] < [dict get $means main FF]} {
      if {$count == 12} {
        error "trunk: hclk_branch_$branch still early behind 12 BUFx2"
      }
      # one more BUFx2 between the branch buffer and its input net, beside the branch buffer
      incr count
      set input [$inst findITerm A]
      set net [$input getNet]
      set delay [odb::dbInst_create $block $delay_master hclk_branch_${branch}_delay_$count]
      set output [odb::dbNet_create $block hclk_branch_${branch}_delay_$count]
      $output setSigType CLOCK
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $output
      $input disconnect
      $input connect $output
      lassign [$inst getLocation] x y
      $delay setLocation [expr {$x - $count * [dbu 0.65]}] $y
      $delay setPlacementStatus PLACED
      estimate_parasitics -placement
      set previous $means
      set means [hclk_region_means $names]
      hclk_report $branch $count $means
      if {[hclk_gap $means] > [hclk_gap $previous]} {
        # the last one is taken out again
        $input disconnect
        $input connect $net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        incr count -1
        estimate_parasitics -placement
        set means $previous
        puts "trunk: hclk_branch_$branch back to $count BUFx2"
        break
      }
      lappend ::clock_nets $output
      lappend trunk_insts $delay
    }
    if {[hclk_gap $means] > 40.0} {
      error [format "trunk: hclk_branch_%d registers %.1f ps from the largest region's" $branch [hclk_gap $means]]
    }
  }
}

foreach inst [$block getInsts] {
  if {[regexp {^clk_[fhq]_(trunk|tap|lanes)} [$inst getName]] && ![string match *_leaf_* [$inst getName]]} {
    lappend trunk_insts $inst
  }
}
detailed_placement
# the trunk and the clock roots stay where they are through later legalisation
foreach inst [concat $trunk_insts [dict get $root_paths clk_h] [dict get $root_paths clk_q] [list $clk_f_mux $hclk_mux]] {
  $inst setPlacementStatus FIRM
}

# No clock net of the hand-built tree is buffered again, nor the clock ports or the divider
# outputs up to the test muxes. Hold repair had put five buffers on a divider's output.
set root_nets [list [[$block findBTerm clk_f] getNet] [[$block findBTerm hclk] getNet] $clk_f_root]
foreach clock {clk_h clk_q} {
  foreach inst [dict get $root_paths $clock] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend root_nets [$iterm getNet]
      }
    }
  }
}
foreach net [concat $::clock_nets $root_nets] {
  set_dont_touch [get_nets [$net getName]]
}
puts "trunk: [llength $::clock_nets] hand-built clock nets held"


# The trunk keeps the default width. With a rule of twice the width and spacing on the trunk,
# tap and branch nets, the global router dropped one rule after each round of 50 congestion
# iterations and began another, so that routing did not end.


# scan enable and test mode trees
# Both are held constant in every mode, so no repair sees their nets, and each drove every scan
# flop from one port buffer into the routed top (504 ns of slew). Their case analysis is lifted
# while repair_design buffers them here, so that routing takes the trees in and the ECO after
# routing has little left to do.
# Routing made some of these nets longer than the placement estimate (SE pins at up to 380 ps
# against 320 ps in the second pass), so the repair keeps a fifth of the limit in hand.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

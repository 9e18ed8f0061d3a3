# the top's clk_f logic and DAC port beside the clk_f pin
# DAC port registers beside their pins
# The port leaves 284 ps for insertion, clock-to-output and wire against the clk_f pin, so the
# registers on dac_data, dac_frame and dac_sync and the cells between them and their pins are
# SLVT and, after global placement, are moved into the rows below their own pins. The placer's
# regions diverge (GPL-0304), so the cells are moved and legalised instead.

# cells from each DAC pin to its register
proc dac_port_paths {} {
  set block [ord::get_db_block]
  set paths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^dac_(data\[\d+\]|frame|sync)$} [$bterm getName]]} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set net [$bterm getNet]
    set cells {}
    # Timing-driven placement can put its own buffers on the path, so a few cells may lie between.
    while {[llength $cells] < 8} {
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst in $cells} continue
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
          if {$next eq "NULL" || [[$inst getMaster] isSequential]} {
            set next $inst
          }
        }
      }
      if {$next eq "NULL"} break
      lappend cells $next
      if {[[$next getMaster] isSequential]} break
      set net [[$next findITerm [expr {$output ? "A" : "Y"}]] getNet]
    }
    if {![llength $cells] || ![[[lindex $cells end] getMaster] isSequential]} {
      error "dac: no register behind [$bterm getName]"
    }
    lappend paths [list $bterm $cells]
  }
  if {[llength $paths] != 50} {
    error "dac: [llength $paths] port registers, expected 50"
  }
  return $paths
}

proc dac_slvt {} {
  set count 0
  foreach path [dac_port_paths] {
    foreach inst [lindex $path 1] {
      set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
      $inst swapMaster [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
      incr count
    }
  }
  puts "dac: $count port cells in SLVT"
}

proc place_dac_port {} {
  dac_slvt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set south [[$block getCoreArea] yMin]
  foreach path [dac_port_paths] {
    lassign $path bterm cells
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row 0
    foreach inst $cells {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$south + round($row * 0.27 * $dbu)}]
      incr row 2
    }
  }
  detailed_placement
}

# clock and reset logic at the clk_f pin
# The dividers, their feedback and the reset stretcher all run on clk_f and feed the clock
# roots, so every cell of u_clocks is moved next to the clk_f pin, except the hclk mux, which
# goes to the hclk pin.
proc place_clock_logic {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clk_f [[$block findBTerm clk_f] getBBox]
  set hclk [[$block findBTerm hclk] getBBox]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match u_clocks/* [$inst getName]]} continue
    if {[string match u_clocks/u_hclk_mux/* [$inst getName]]} {
      $inst setLocation [expr {[$core xMin] + $dbu}] [$hclk yMin]
    } else {
      $inst setLocation [expr {([$clk_f xMin] + [$clk_f xMax]) / 2 - 8 * $dbu + $count % 16 * $dbu}] \
        [expr {[$core yMin] + round((2 + $count / 16 % 8) * 0.54 * $dbu)}]
      incr count
    }
  }
  puts "clocks: $count cells of u_clocks at the clk_f pin"
  detailed_placement
}

# stream port buffers
# Each stream input's buffer goes into the port rows under its pin, so that both its nets are a
# few um long. The stream outputs (tready) are driven from registers south of the lanes, so their
# buffers stand beside those registers and drive the 180 um over the lane themselves.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_north [[$block getCoreArea] yMax]
  set die_north [[$block getDieArea] yMax]
  set inputs 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set net [$bterm getNet]
    if {[$box yMax] != $die_north || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" && [regexp {^input\d+$} [$inst getName]]} {
        set x [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}]
        $inst setLocation $x [expr {$core_north - round((1 + $inputs % 4) * 0.27 * $dbu)}]
        incr inputs
      } elseif {[$bterm getIoType] eq "OUTPUT" && [regexp {^output\d+$} [$inst getName]]} {
        set driver [[[$inst findITerm A] getNet] getITerms]
        foreach other $driver {
          if {[$other isOutputSignal]} {
            $inst setLocation {*}[[$other getInst] getLocation]
            incr outputs
          }
        }
      }
    }
  }
  puts "ports: $inputs stream input buffers in the port rows, $outputs stream output buffers beside their drivers"
  detailed_placement
}

# edits shared by the ECO stages on a routed database
# An ECO session records every cell's place and master before its edits. Afterwards only new and
# resized cells move, the nets on any new, moved or resized cell lose their wires, and the global
# router, started incrementally before the edits, gives those nets new guides. Nets that the
# detailed router leaves with violations lose their wires and are routed again.

# every cell's place and master
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# nets that an earlier session left without wires get new guides in this one
proc eco_guide_unwired {block} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set iterm [lindex [$net getITerms] 0]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $held
  }
}

# only new and resized cells move
proc eco_legalise {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {200 40}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net on a new, moved or resized cell are removed; returns their count
proc eco_unwire {block before} {
  set touched {}
  foreach inst [$block getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

# signal nets with more than one pin and no wires
proc eco_unrouted {block} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}

# the signal nets named in a detailed router's violation report
proc eco_violating_nets {report} {
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        dict set nets $name 1
      }
    }
  }
  close $file
  return [dict keys $nets]
}

# two more rounds for the nets that detailed_route, run with route_options writing report,
# left with violations
# In the second top pass one net at a lane's west edge kept a short into the lane and the supply
# straps through every iteration of the reroute.
proc eco_reroute {block report route_options label} {
  foreach round {1 2} {
    set names [eco_violating_nets $report]
    if {![llength $names]} break
    puts "$label: reroute $round, [llength $names] nets with violations: $names"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental {*}[lrange $::congestion 2 end]
    eco_detailed_route $block $route_options $label [file rootname $report]_droute.log
  }
}

# detailed routing, resumed in a new session after a stop on pins without access point
# The top's first ECO round on the recovered lane stopped its detailed routing with DRT-1231 on a
# scan flop's SE pin whose net the session had not touched. Routing again in the same session
# treated every net as unrouted and did not converge, so the database is saved before routing,
# and after such a stop the pins are written to build/LEVEL/eco_resume.tcl and the session exits
# with status 3. flow/scripts/eco_resume.tcl then takes the saved database, removes the wires of
# every net on those pins' cells and routes again.
proc eco_detailed_route {block route_options label transcript} {
  set saved [file rootname $transcript]_before.odb
  write_db $saved
  if {![catch {tee -file $transcript [list detailed_route {*}$route_options]} message]} {
    return
  }
  set pins $::eco_access_pins
  set file [open $transcript]
  while {[gets $file line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $file
  if {[llength $pins] == [llength $::eco_access_pins]} {
    error "$label: detailed routing stopped: $message"
  }
  set resume [open build/$::env(LEVEL)/eco_resume.tcl w]
  puts $resume [list set resume_db $saved]
  puts $resume [list set resume_pins $pins]
  puts $resume [list set resume_options $route_options]
  puts $resume [list set resume_label $label]
  puts $resume [list set resume_transcript $transcript]
  close $resume
  puts "$label: detailed routing stopped on pins without access point, resumed in a new session: $pins"
  exit 3
}
set ::eco_access_pins {}

# wires of every net on the cells of the given pins removed, for new guides
proc eco_unwire_cells {block pins label} {
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "$label: no cell for the pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# an extraction read for every corner, with the nets that bear an instance's name kept whole
# The parasitics reader takes a node "name:index" of such a net for a pin of the instance, so the
# net loses its wires in the session: every clock leaf and trunk net of the top among them
# (clk_h_leaf_39 and clk_f_leaf_0 read no wire capacitance, 90 drivers unannotated and 316 in
# part), which put the clk_f registers about 50 ps earlier than sign-off reads them. The nets are
# read under the suffix that the final stage gives them, from a copy of the extraction whose name
# map carries it, and take their own names back afterwards.
proc eco_read_spef {block spef copy corners label} {
  set clashing {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      dict set clashing [$net getName] $net
    }
  }
  if {[dict size $clashing]} {
    set net_indices {}
    foreach line [split [exec grep {^\*D_NET } $spef] \n] {
      dict set net_indices [lindex $line 1] 1
    }
    set input [open $spef]
    set output [open $copy w]
    set renamed 0
    while {[gets $input line] >= 0} {
      if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $net_indices $index]
          && [dict exists $clashing [string map {\\ ""} $name]]} {
        set line "$index ${name}_net"
        incr renamed
      }
      puts $output $line
      if {$line eq "*PORTS" || [string match {\*D_NET *} $line]} break
    }
    fcopy $input $output
    close $input
    close $output
    puts "$label: [dict size $clashing] nets with an instance's name, $renamed of them in the extraction"
    dict for {name net} $clashing {
      $net rename ${name}_net
    }
    set spef $copy
  }
  foreach corner_name $corners {
    read_spef -corner $corner_name $spef
  }
  dict for {name net} $clashing {
    $net rename $name
  }
}

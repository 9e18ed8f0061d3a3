# the stacker flat at one corner: kit and RAM Liberty, both netlists with the lane module in
# place of its timing view, both SPEFs, and the mode's constraints on the propagated tree with the
# lane's exceptions in every lane instance
# Sourced with mode and corner set and TOP_V, LANE_V, TOP_SPEF, LANE_SPEF, REFERENCE_SDC and
# FLOW_HOME in the environment.
set sdc_file sdc/stacker_${mode}.sdc

# the reference pins of the top's sign-off, read first (see the constraints below)
set reference_sdc $::env(REFERENCE_SDC)
if {![file readable $reference_sdc]} {
  error "flat: no $reference_sdc, the effective SDC of the top's sign-off for $mode at $corner"
}
set channel [open $reference_sdc]
set reference_text [read $channel]
close $channel
set reference_pins [dict create]
foreach line [split $reference_text "\n"] {
  if {![string match "*-reference_pin*" $line]} {
    continue
  }
  if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
          $line -> clock pin]} {
    error "flat: $reference_sdc: cannot read the reference pin of '$line'"
  }
  if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $pin} {
    error "flat: $reference_sdc gives $clock two reference pins, [dict get $reference_pins $clock] and $pin"
  }
  dict set reference_pins $clock $pin
}

# kit and RAM liberty of the corner
# The kit's suppression file calls openroad's suppress_message, which sta lacks.
suppress_msg 1212
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# both netlists, the lane module in place of its timing view
read_verilog $::env(TOP_V)
read_verilog $::env(LANE_V)
link_design stacker

# Lane instances are found by their module, since spine buffers carry names such as u_lane0_10.
set lanes [get_cells -filter "ref_name == lane" *]
if {![llength $lanes]} {
  error "flat: no instance of lane in $::env(TOP_V)"
}
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} {
    error "flat: [get_full_name $lane] is a black box, $::env(LANE_V) does not define module lane"
  }
}
set lane_names [lsort -dictionary [lmap lane $lanes {get_full_name $lane}]]

# parasitics, the lane's for every copy
read_spef $::env(TOP_SPEF)
foreach name $lane_names {
  read_spef -path $name $::env(LANE_SPEF)
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat: report_parasitic_annotation printed no count"
}
set unannotated_names [lrange [lmap line [split $annotation "\n"] {
  expr {[regexp {^\s+(\S+)$} $line -> name] ? $name : [continue]}
}] 0 19]
set loaded [clock seconds]

# constraints, with the port budgets of the top's own sign-off
# The SDC sets each clock's port budgets against the register nearest the mean arrival of the
# registers it finds (at_mean_arrival). Flat, those would be the lane registers as well as the
# top's, whose clock arrives later inside the lanes, so the budgets would move away from the ones
# that the top is signed off and handed off with. The session takes instead the reference
# pin of each clock from the effective SDC that the top's sign-off wrote for this mode and corner
# (REFERENCE_SDC), and reads the SDC with each at_mean_arrival call replaced by that pin.
set ::clock_tree_built 1
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
set replaced 0
foreach call [regexp -all -inline {\[at_mean_arrival [^\]]+\]} $sdc_text] {
  if {![regexp {^\[at_mean_arrival (\w+)\]$} $call -> clock]} {
    error "flat: $sdc_file calls '$call', which names no single clock"
  }
  if {![dict exists $reference_pins $clock]} {
    error "flat: $reference_sdc sets no port budget of $clock against a reference pin"
  }
  set pin [dict get $reference_pins $clock]
  if {[llength [get_pins -quiet $pin]] != 1} {
    error "flat: the reference pin $pin of $clock is not one pin of the flat netlist"
  }
  set sdc_text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $sdc_text]
  puts "flat: port budgets of $clock against $pin, as in $reference_sdc"
  incr replaced
}
if {!$replaced} {
  error "flat: $sdc_file calls at_mean_arrival nowhere, so no port reference was taken from $reference_sdc"
}
eval $sdc_text
set_propagated_clock [all_clocks]

# the lane's exceptions in every lane instance
# The lane's SDC runs in a safe interpreter whose object queries return their own arguments and
# whose exception commands are recorded, so every exception comes from the lane's file as it
# stands. A path that the lane alone starts or ends at a port is a path through that pin of the
# instance, so port arguments become -through the instance's pins, and one command is made per
# instance to keep the paths of one lane apart from those of the others.
set lane_sdc_file sdc/lane_${mode}.sdc
set reader [interp create -safe]
$reader eval {
  proc unknown {args} {
    return ""
  }
  foreach query {get_ports get_pins get_cells get_nets get_clocks all_clocks all_inputs all_outputs all_registers} {
    proc $query {args} "return \[list lane_object $query \$args\]"
  }
  set recorded {}
  foreach command {set_multicycle_path set_false_path set_max_delay set_min_delay set_clock_groups set_disable_timing} {
    proc $command {args} "lappend ::recorded \[list $command \[info frame -1\] \$args\]"
  }
}
if {[catch {interp invokehidden $reader source $lane_sdc_file} message]} {
  error "flat: $lane_sdc_file does not run in the reader ($message)"
}
set lane_records [$reader eval {set recorded}]
interp delete $reader

set hierarchical_objects [dict create]
proc lane_objects {object lane place} {
  if {[llength $object] != 3 || [lindex $object 0] ne "lane_object"} {
    error "flat: $place names $object, which is no port, pin or cell query of the lane"
  }
  lassign $object - query arguments
  set options {}
  set patterns {}
  set hierarchical 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -filter {
        lappend options -filter [lindex $arguments [incr index]]
      }
      -hierarchical - -hier {
        set hierarchical 1
      }
      -quiet {}
      default {
        if {[string match -* $word]} {
          error "flat: $place uses $query $word, which the lane instances cannot be given"
        }
        lappend patterns {*}$word
      }
    }
  }
  if {$query ni {get_ports get_pins get_cells}} {
    error "flat: $place uses $query, which cannot be limited to one lane instance"
  }
  if {$query eq "get_ports" && $hierarchical} {
    error "flat: $place uses get_ports -hierarchical"
  }
  set kind [expr {$query eq "get_cells" ? "cells" : "pins"}]
  if {$hierarchical} {
    # every object of the lane that the filter keeps
    if {[llength $patterns] > 1 || ([llength $patterns] == 1 && $patterns ne "*")} {
      error "flat: $place uses $query -hierarchical on $patterns, which only a whole lane can be given"
    }
    set key [list $query $options]
    if {![dict exists $::hierarchical_objects $key]} {
      dict set ::hierarchical_objects $key [lmap item [$query -quiet -hierarchical {*}$options *] {
        list [get_full_name $item] $item
      }]
    }
    set found [lmap item [dict get $::hierarchical_objects $key] {
      expr {[string first "$lane/" [lindex $item 0]] == 0 ? [lindex $item 1] : [continue]}
    }]
    if {![llength $found]} {
      error "flat: $place matches nothing in $lane"
    }
    return [list $kind $found]
  }
  set found {}
  foreach pattern $patterns {
    set matched [get_${kind} -quiet {*}$options $lane/$pattern]
    if {![llength $matched]} {
      error "flat: $place names $pattern, which matches nothing in $lane"
    }
    lappend found {*}$matched
  }
  return [list [expr {$query eq "get_ports" ? "ports" : $kind}] $found]
}

set lane_exceptions {}
foreach record $lane_records {
  lassign $record command frame arguments
  set place "$lane_sdc_file:[dict get $frame line]"
  set text [regsub -all {\s+} [string trim [dict get $frame cmd]] " "]
  if {$command eq "set_clock_groups"} {
    error "flat: $place groups clocks, which cannot be limited to one lane instance"
  }
  set counts {}
  set all_starts {}
  foreach lane $lane_names {
    set words {}
    set leading {}
    set middle {}
    set trailing {}
    set objects {}
    set seen {}
    set count 0
    set starts {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$command eq "set_disable_timing" && $word in {-from -to}} {
        # the arc's pin names
        lappend words $word [lindex $arguments [incr index]]
      } elseif {$word in {-from -to -through}} {
        if {$word ne "-through" && $word in $seen} {
          error "flat: $place gives $word twice"
        }
        lappend seen $word
        lassign [lane_objects [lindex $arguments [incr index]] $lane $place] kind found
        if {$kind eq "ports" && $word ne "-through"} {
          # a path starts at an input port and ends at an output port
          set direction [expr {$word eq "-from" ? "input" : "output"}]
          set found [lmap pin $found {expr {[get_property $pin direction] eq $direction ? $pin : [continue]}}]
          if {![llength $found]} {
            error "flat: $place gives $word no $direction port of $lane"
          }
        }
        incr count [llength $found]
        if {$kind eq "ports"} {
          switch -- $word {
            -from {
              lappend leading -through $found
              set starts $found
            }
            -to {lappend trailing -through $found}
            default {lappend middle -through $found}
          }
        } else {
          lappend middle $word $found
        }
      } elseif {[string match {-rise_*} $word] || [string match {-fall_*} $word]} {
        error "flat: $place uses $word, which the lane instances are not given"
      } elseif {[string match -* $word] && ![string is double -strict $word]
                && $word ni {-setup -hold -start -end -rise -fall -ignore_clock_latency -reset_path}} {
        lappend words $word [lindex $arguments [incr index]]
      } elseif {[string match lane_object* $word]} {
        if {$command ne "set_disable_timing"} {
          error "flat: $place gives an object without -from, -to or -through"
        }
        lassign [lane_objects $word $lane $place] kind found
        if {$kind ne "cells"} {
          error "flat: $place disables timing on $kind, only cells of the lane are given"
        }
        incr count [llength $found]
        set objects $found
      } else {
        lappend words $word
      }
    }
    $command {*}$words {*}$leading {*}$middle {*}$trailing {*}[expr {[llength $objects] ? [list $objects] : ""}]
    lappend counts $count
    lappend all_starts {*}$starts
  }
  lappend lane_exceptions [dict create place $place command $text objects $counts starts $all_starts]
}

# detailed routing of an ECO session that stopped on pins without access point
# The stopped session saved its database before routing and wrote build/LEVEL/eco_resume.tcl.
# The nets on those pins' cells lose their wires and get new guides, routing runs again, and the
# nets left with violations are routed twice more, as in the stopped session.
set level $::env(LEVEL)
source build/$level/eco_resume.tcl
file delete build/$level/eco_resume.tcl
read_db $resume_db
source flow/scripts/routing_layers.tcl
source flow/scripts/eco_edits.tcl
set ::eco_access_pins $resume_pins
set block [ord::get_db_block]

global_route -start_incremental
eco_unwire_cells $block $resume_pins $resume_label
puts "$resume_label: nets of the cells of [llength $resume_pins] pins without access point routed again"
global_route -end_incremental {*}[lrange $congestion 2 end]

eco_detailed_route $block $resume_options $resume_label $resume_transcript
eco_reroute $block [lindex $resume_options [expr {[lsearch $resume_options -output_drc] + 1}]] $resume_options $resume_label
write_db $::env(OUTPUT)

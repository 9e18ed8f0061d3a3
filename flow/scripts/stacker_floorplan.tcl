read_db build/stacker/1_synth.odb
source flow/scripts/libraries.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline around the lane row
# Eight lanes stand along the north edge with 10 um channels, and the spine below them holds
# the top's own cells and the RAMs. The spine is sized like a lane, for 58% utilisation after
# scan, the clock tree and hold repair, and is never under 55 um. The core is about 5 um inside
# the die. The lane pitch and the core's west edge are whole numbers of M5 tracks and of sites,
# so every lane pin lies on a top-level M5 track.
set lane [[ord::get_db] findMaster lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set lane_pitch [expr {ceil(($lane_width + 10.0) / 0.432) * 0.432}]
set core_width [expr {ceil((7 * $lane_pitch + $lane_width) / 0.054) * 0.054}]

set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master getName] in {fakeram_256x64 fakeregfile_128x64}} {
    set ram_area [expr {$ram_area + ($width + 4) * ($height + 2)}]
  } elseif {![$master isBlock]} {
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set width [expr {double([[[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt] getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set spine [expr {max(55.08, ceil(($cell_area * 1.03 / 0.58 + $ram_area) / $core_width / 0.27) * 0.27)}]

set margin_x 5.184
set margin_y 5.4
set core_height [expr {ceil(($spine + $lane_height) / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "stacker: cells %.1f um2, lane %.3f x %.3f um, channel %.3f um, spine %.2f um, die %.3f x %.3f um (%.2f:1)" \
  $cell_area $lane_width $lane_height [expr {$lane_pitch - $lane_width}] $spine $die_width $die_height \
  [expr {$die_width / $die_height}]]

# port row above the lanes
# The stream pins stand on the north edge above their lanes, and the lanes fill the spine's height
# up to the lane row's top. With the core ending there, a top buffer on a stream input could only
# stand south of the lanes, 180 um from its pin each way, and 359 of them broke the slew limit in
# the second pass. The core therefore reaches 1.08 um short of the die's north edge, which leaves
# 16 rows above the lanes for the port buffers and keeps the supply straps clear of the pins.
set port_rows [expr {floor(($margin_y - 1.0) / 0.27) * 0.27}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height + $port_rows}]]
source $platform/openRoad/make_tracks.tcl

# routing M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# one tie cell for each load
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# lane row, lane 0 at the west
set lane_y [expr {$margin_y + $core_height - $lane_height}]
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_lane$index]
  if {$inst eq "NULL"} {
    error "floorplan: no instance u_lane$index"
  }
  place_macro -macro_name u_lane$index -location [list [expr {$margin_x + $index * $lane_pitch}] $lane_y] -orientation R0
}

# pins
source flow/scripts/pins.tcl

# Stream pins stand directly above the lane's own pins, on the same M5 track.
foreach interface {ant mon} {
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_lane$index]
    set origin [lindex [$inst getLocation] 0]
    foreach mterm [$lane getMTerms] {
      set name [$mterm getName]
      if {![regexp "^${interface}_(tdata|tvalid|tready)(\\\[(\\d+)\\\])?$" $name -> signal bus bit]} continue
      set port [expr {$signal eq "tdata" ? "${interface}_tdata\[[expr {32 * $index + $bit}]\]" : "${interface}_${signal}\[$index\]"}]
      set box [$mterm getBBox]
      set x [expr {double($origin + ([$box xMin] + [$box xMax]) / 2) / $dbu}]
      place_pin -pin_name $port -layer M5 -location [list $x $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
    }
  }
}
set north [port_names {ant_* mon_*}]

# DAC and clk_f at the south centre, AHB-Lite on the west and test on the east of the spine
set south [port_names {dac_data* clk_f rst_n dac_frame dac_sync}]
set south [concat [lrange $south 0 23] [lrange $south 48 end] [lrange $south 24 47]]
set west [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp}]
set east [port_names {scan_clk test_mode scan_en scan_in* scan_out*}]
check_all_placed $north $south $west $east

set centre [expr {$die_width / 2}]
spread_pins south $south [expr {$centre - 30}] [expr {$centre + 30}]
spread_pins west $west [expr {$margin_y + 1}] [expr {$margin_y + $spine - 1}]
spread_pins east $east [expr {$margin_y + 1}] [expr {$margin_y + $spine - 1}]

write_db build/stacker/2_floorplan.odb

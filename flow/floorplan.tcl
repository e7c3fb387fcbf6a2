set_thread_count 8
read_db build/flow/results/asap7/fiddlehead_bmp/base/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

# AREA

# Each DFFHQN becomes its SDFH twin in the scan stage, so the outline is sized for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [string map {DFFHQNx SDFHx} [$master getName]]
  if {$twin ne [$master getName]} {
    set scan_master [$db findMaster $twin]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The outline is fixed at 3,546 sites by 994 rows (191.48 x 268.38 um), so that the grid and the
# bump feed points stay put while the logic changes a little. It holds 56% of the routed content
# in a core 1.4 times as tall as wide: from the scan netlist to the routed database the cell area
# grew by 18% in the first complete run, 8.6 points of it in hold cells, and ordering the chains
# by clock leaf removes about 4 points of those. R32 measured 12.9% (13,734 um2 of scan netlist
# to 15,511 um2 of routed cells and taps), so the outline allows 13%. The die of 193.64 x 270.54
# um stays under the goal of 52,500 um2.
set growth 0.13
set utilization 0.56
set core_width [expr {3546 * $site_width}]
set core_height [expr {994 * $row_height}]
set planned [expr {($cell_area * (1.0 + $growth) + $macro_area) / ($core_width * $core_height / $dbu / $dbu)}]
puts [format "Floorplan: cells %.0f um2 (scan netlist), macros %.0f um2, core %.2f x %.2f um, %.1f%% with %.0f%% growth" \
  $cell_area $macro_area [expr {$core_width / $dbu}] [expr {$core_height / $dbu}] [expr {100.0 * $planned}] [expr {100.0 * $growth}]]
if {abs($planned - $utilization) > 0.02} {
  error [format "the netlist would fill the fixed core to %.1f%%, not %.0f%%" [expr {100.0 * $planned}] [expr {100.0 * $utilization}]]
}

# OUTLINE

set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_width / $dbu}] [expr {$die_height / $dbu}]] \
  -core_area [list [expr {$margin / $dbu}] [expr {$margin / $dbu}] \
    [expr {($margin + $core_width) / $dbu}] [expr {($margin + $core_height) / $dbu}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# MACROS

# Macros are found by master and numbered by the member index in their hierarchy name.
proc member_macros {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {(\d+)} [$inst getName] -> member]} {
      error "no member index in [$inst getName]"
    }
    dict lappend found $member $inst
  }
  return $found
}

# A macro origin sits on a site and on a row whose height is also a whole number of M4 pitches
# (every 2.16 um), so the M4 pins of a mirrored macro stay on track as well.
proc place_on_grid {inst x y orient} {
  global dbu site_width row_height core_left core_bottom
  set track [expr {round(0.048 * $dbu)}]
  set x [expr {$core_left + round(double($x - $core_left) / $site_width) * $site_width}]
  set rows [expr {round(double($y - $core_bottom) / $row_height)}]
  while {($core_bottom + $rows * $row_height) % $track != 0} {
    incr rows
  }
  set y [expr {$core_bottom + $rows * $row_height}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set halo [expr {2 * $dbu}]
set buffers [member_macros $block fakeram7_256x256]
set fifos [member_macros $block fakeregfile_64x64]
foreach member {0 1 2 3} {
  if {![dict exists $buffers $member] || [llength [dict get $buffers $member]] != 1 ||
      ![dict exists $fifos $member] || [llength [dict get $fifos $member]] != 2} {
    error "member $member needs one fakeram7_256x256 and two fakeregfile_64x64"
  }
}
if {[dict size $buffers] != 4 || [dict size $fifos] != 4} {
  error "macros belong to members [dict keys $buffers] and [dict keys $fifos], not 0 to 3"
}

# The width left beside the two columns and their halos is split between the west region, the court
# and the east region in the ratio of their planned widths (29, 30 and 30 um).
set buffer_master [$db findMaster fakeram7_256x256]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set free_width [expr {$core_width - 2 * ($buffer_width + 2 * $halo)}]
set west_width [expr {$free_width * 29.0 / 89.0}]
set east_width [expr {$free_width * 30.0 / 89.0}]
set west_column [expr {$core_left + $west_width + $halo}]
set east_column [expr {$core_right - $east_width - $halo - $buffer_width}]

# Each column holds two buffers, centered, with the halos between them.
set column_height [expr {2 * $buffer_height + 2 * $halo}]
set lower_row [expr {$core_bottom + ($core_height - $column_height) / 2}]
set upper_row [expr {$lower_row + $buffer_height + 2 * $halo}]

# Members 0 and 2 take the west column, mirrored so that their pins face the court, and 1 and 3 the east column.
place_on_grid [lindex [dict get $buffers 0] 0] $west_column $upper_row MY
place_on_grid [lindex [dict get $buffers 1] 0] $east_column $upper_row R0
place_on_grid [lindex [dict get $buffers 2] 0] $west_column $lower_row MY
place_on_grid [lindex [dict get $buffers 3] 0] $east_column $lower_row R0

# The two register files of a member sit side by side at the west edge, centered in the member's band, pins east.
set fifo_master [$db findMaster fakeregfile_64x64]
set fifo_width [$fifo_master getWidth]
set fifo_height [$fifo_master getHeight]
set band_height [expr {$core_height / 4.0}]
foreach member {0 1 2 3} {
  set band_top [expr {$core_top - $member * $band_height}]
  set y [expr {$band_top - ($band_height + $fifo_height) / 2}]
  set x $core_left
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $fifos $member]] {
    place_on_grid $inst $x $y MY
    set x [expr {$x + $fifo_width + 2 * $halo}]
  }
}

# ROWS AND TAPS

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# PINS

# West and east pins alternate between M4 and M6 and north and south pins between M5 and M7,
# spread evenly over each member's band, north to south.
suppress_message PPL 70
proc place_edge_pins {edge names first last} {
  global block dbu
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {double($last - $first) / $count}]
  set index 0
  foreach name $names {
    set position [expr {($first + ($index + 0.5) * $step) / $dbu}]
    switch $edge {
      west  { set layer [lindex {M4 M6} [expr {$index % 2}]]; set location [list 0 $position] }
      east  { set layer [lindex {M4 M6} [expr {$index % 2}]]; set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      north { set layer [lindex {M5 M7} [expr {$index % 2}]]; set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      south { set layer [lindex {M5 M7} [expr {$index % 2}]]; set location [list $position 0] }
    }
    if {$edge in {west east}} {
      set size [expr {$layer eq "M4" ? {0.192 0.024} : {0.192 0.032}}]
    } else {
      set size [expr {$layer eq "M5" ? {0.024 0.192} : {0.032 0.192}}]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set die [$block getDieArea]
set member_height [expr {double([$die yMax] - [$die yMin]) / 4}]
# core_clk enters at the middle of the east edge, the nearest edge point to the centre of its
# sinks, so the east bands of members 1 and 2 leave it a gap of 1 um.
set clock_gap [expr {0.5 * $dbu}]
foreach member {0 1 2 3} {
  set band_top [expr {[$die yMax] - $member * $member_height}]
  set band_bottom [expr {$band_top - $member_height}]
  set west_pins [concat mrx_clk$member mrx_rst_n$member mrx_valid$member [bus mrx_data$member 128] \
    ctx_valid$member [bus ctx_data$member 128] [bus ctx_freq$member 24]]
  place_edge_pins west [lreverse $west_pins] $band_bottom $band_top
  set east_pins [concat odu_tx_valid$member [bus odu_tx_data$member 128] odu_rx_valid$member [bus odu_rx_data$member 128]]
  set east_bottom [expr {$member == 1 ? $band_bottom + $clock_gap : $band_bottom}]
  set east_top [expr {$member == 2 ? $band_top - $clock_gap : $band_top}]
  place_edge_pins east [lreverse $east_pins] $east_bottom $east_top
}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name core_clk -layer M6 -location [list [expr {[$die xMax] / $dbu}] $die_middle] \
  -pin_size {0.192 0.032} -force_to_die_boundary

set north_pins [concat reg_clk reg_rst_n reg_req reg_we [bus reg_addr 16] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
place_edge_pins north $north_pins $core_left $core_right

set south_pins [concat [bus scan_in 8] [bus scan_out 8] core_rst_n test_mode scan_en \
  [lrange [bus scan_in 16] 8 end] [lrange [bus scan_out 16] 8 end]]
place_edge_pins south $south_pins $core_left $core_right

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on an edge"
  }
}

write_db build/flow/floorplan.odb

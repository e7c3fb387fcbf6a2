# Spare cell groups for metal-only fixes, sourced by the placement stage after global placement.
# Every register must have a group within spare_reach of it (the plan, Release 2.0).

set spare_group {
  SDFHx1_ASAP7_75t_L 1
  INVx1_ASAP7_75t_SL 2
  BUFx2_ASAP7_75t_SL 1
  NAND2x1_ASAP7_75t_SL 1
  NOR2x1_ASAP7_75t_SL 1
  AOI21x1_ASAP7_75t_SL 1
  OAI21x1_ASAP7_75t_SL 1
  AO21x1_ASAP7_75t_SL 1
  OA211x2_ASAP7_75t_SL 1
  XNOR2x2_ASAP7_75t_SL 1
  HB4xp67_ASAP7_75t_R 1
}
set spare_column_pitch 24.0
set spare_row_pitch 21.0
set spare_reach 13.5
set spare_macro_clearance 5.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# MACROS AND REGISTERS

set spare_macros {}
set spare_registers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    lappend spare_macros [list $x0 $y0 $x1 $y1]
  } elseif {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend spare_registers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}

# Distance from a point to a macro's box, 0 inside it
proc macro_gap {x y macro} {
  lassign $macro x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

# A centre near a macro moves out to the clearance from the macro's nearest edge, so that no group
# lands among the cells along the skew buffers' pin edges.
proc clear_of_macros {x y} {
  global spare_macros spare_macro_clearance
  foreach macro $spare_macros {
    if {[macro_gap $x $y $macro] >= $spare_macro_clearance} continue
    lassign $macro x0 y0 x1 y1
    set moves [list \
      [list [expr {$x0 - $spare_macro_clearance}] $y] [list [expr {$x1 + $spare_macro_clearance}] $y] \
      [list $x [expr {$y0 - $spare_macro_clearance}]] [list $x [expr {$y1 + $spare_macro_clearance}]]]
    set best {}
    foreach move $moves {
      lassign $move mx my
      if {$mx < $::core_x0 + 1 || $mx > $::core_x1 - 1 || $my < $::core_y0 + 1 || $my > $::core_y1 - 1} continue
      set step [expr {hypot($mx - $x, $my - $y)}]
      if {$best eq "" || $step < [lindex $best 0]} {
        set best [list $step $mx $my]
      }
    }
    if {$best ne ""} {
      lassign $best -> x y
    }
  }
  return [list $x $y]
}

# GRID

# Staggered rows, the pitches divided evenly over the core. Centres on or within 1 um of a macro
# are dropped, since no register lies there.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_column_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_row_pitch))}]
set column_step [expr {($core_x1 - $core_x0) / $columns}]
set row_step [expr {($core_y1 - $core_y0) / $rows}]
set spare_centres {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_y0 + ($row + 0.5) * $row_step}]
  set xs {}
  if {$row % 2} {
    for {set column 0} {$column <= $columns} {incr column} {
      lappend xs [expr {min(max($core_x0 + $column * $column_step, $core_x0 + 1.0), $core_x1 - 1.0)}]
    }
  } else {
    for {set column 0} {$column < $columns} {incr column} {
      lappend xs [expr {$core_x0 + ($column + 0.5) * $column_step}]
    }
  }
  foreach x $xs {
    set gap [tcl::mathfunc::min {*}[lmap macro $spare_macros {macro_gap $x $y $macro}]]
    if {$gap < 1.0} continue
    lappend spare_centres [clear_of_macros $x $y]
  }
}
set grid_groups [llength $spare_centres]

# GROUPS AT REGISTERS

# The register farthest from every centre gets a group at its own place until none is beyond the reach.
set nearest [lmap register $spare_registers {
  lassign $register rx ry
  tcl::mathfunc::min {*}[lmap centre $spare_centres {
    lassign $centre cx cy
    expr {hypot($cx - $rx, $cy - $ry)}
  }]
}]
while 1 {
  set farthest [tcl::mathfunc::max {*}$nearest]
  if {$farthest <= $spare_reach} break
  lassign [lindex $spare_registers [lsearch -real -exact $nearest $farthest]] rx ry
  lassign [clear_of_macros $rx $ry] cx cy
  lappend spare_centres [list $cx $cy]
  set nearest [lmap register $spare_registers distance $nearest {
    lassign $register rx ry
    expr {min($distance, hypot($cx - $rx, $cy - $ry))}
  }]
}
set sum [tcl::mathop::+ {*}$nearest]
puts [format "Spares: %d groups, %d on the grid (%d x %d, %.2f x %.2f um) and %d at registers" \
  [llength $spare_centres] $grid_groups $columns $rows $column_step $row_step \
  [expr {[llength $spare_centres] - $grid_groups}]]
puts [format "Spares: every register within %.2f um of a group centre, mean %.2f um" \
  $farthest [expr {$sum / [llength $nearest]}]]

# INSTANCES

# Each group sits in two rows around its centre, and detailed placement legalizes it with the rest.
# The TIELO holds the flop's clock, data and scan pins low, so the flop is never clocked and never
# shifts. The TIEHI drives every input of the logic cells. Logic spares and ties are dont_touch,
# so that no repair removes or sizes them. The flop stays free of it, since the tree builder stops
# on a dont_touch flop (ODB-0370), and its tied clock keeps it out of the trees anyway.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_masters {}
dict for {master count} $spare_group {
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend group_masters $master
  }
}
lappend group_masters TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
set spare_cells 0
set spare_area 0.0
set untouched {}
set group 0
foreach centre $spare_centres {
  lassign $centre cx cy
  set prefix [format spare_g%03d $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set widths {0 0}
  set members {}
  foreach master_name $group_masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    regsub {_ASAP7.*} $master_name {} kind
    set index 0
    while {[$block findInst ${prefix}_[string tolower $kind]_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$index]
    set level [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lappend members [list $inst $level [lindex $widths $level]]
    lset widths $level [expr {[lindex $widths $level] + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match TIE* $kind]} continue
      $iterm connect [expr {[string match SDFH* $kind] ? $low : $high}]
    }
    if {$kind eq "TIEHIx1"} {
      [$inst findITerm H] connect $high
    } elseif {$kind eq "TIELOx1"} {
      [$inst findITerm L] connect $low
    }
    if {![string match SDFH* $kind]} {
      lappend untouched $inst
    }
  }
  set base_y [expr {int($cy * $dbu) / $row_height * $row_height}]
  foreach member $members {
    lassign $member inst level offset
    set x [expr {int($cx * $dbu - [lindex $widths $level] / 2 + $offset)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($base_y + $level * $row_height, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend untouched $low $high
  incr group
}

# Global connection skips dont_touch cells, so the supplies are connected first.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts [format "Spares: %d cells, %.1f um2" $spare_cells $spare_area]

# Legalisation after an ECO's repairs. masters holds the start cells' masters by instance name, and
# returns {widened restored}. With keep 1 every start cell keeps its place, so that only new cells
# move: a start cell that a repair made wider and that now overlaps another start cell or leaves the
# core takes its old master back. With keep 0, as in the 1.0.1 flow, resized start cells move too.
proc keep_start_places {masters keep} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set start_boxes {}
  set widened {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set box [$inst getBBox]
    lappend start_boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set old_master [[ord::get_db] findMaster [dict get $masters $name]]
    if {[[$inst getMaster] getWidth] > [$old_master getWidth]} {
      lappend widened [list $inst $old_master]
    }
  }
  if {!$keep} {
    set widened {}
  }
  set restored 0
  foreach pair $widened {
    lassign $pair inst old_master
    set box [$inst getBBox]
    set clash [expr {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
    foreach entry $start_boxes {
      lassign $entry other x0 y0 x1 y1
      if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      $inst swapMaster $old_master
      incr restored
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "PLACED"
        && ($keep || [dict get $masters $name] eq [[$inst getMaster] getName])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [list [llength $widened] $restored]
}

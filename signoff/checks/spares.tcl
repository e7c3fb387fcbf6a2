# Spare groups on the database that is read: the cells of each group, their ties, their floating
# outputs, and the distance from every register to the nearest spare of each type. The caller
# defines spare_result {passed key message}.

set spare_expected {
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
  TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
}
set spare_limit 15.0

proc spare_checks {} {
  global spare_expected spare_limit
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # GROUPS

  set groups {}
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_g(\d+)_} $name -> group]} {
      dict lappend groups $group $inst
    } elseif {[string match SDFH* $master]} {
      lappend registers $inst
    }
  }
  if {[dict size $groups] == 0} {
    spare_result 0 spare_cells "the database holds no spare cells"
    return
  }

  set counts {}
  set area 0.0
  set incomplete {}
  set wiring {}
  foreach group [dict keys $groups] {
    set masters {}
    foreach inst [dict get $groups $group] {
      set master [$inst getMaster]
      dict incr masters [$master getName]
      dict incr counts [$master getName]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    if {[lsort -stride 2 $masters] ne [lsort -stride 2 $spare_expected]} {
      lappend incomplete "spare_g$group"
      continue
    }
    set problem [spare_group_wiring [dict get $groups $group]]
    if {$problem ne ""} {
      lappend wiring "spare_g$group: $problem"
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set listing [join [lmap {master count} $counts {format "%s %d" [regsub {_ASAP7.*} $master {}] $count}] {, }]
  spare_result [expr {[llength $incomplete] == 0}] spare_cells [format "%d groups, %d cells, %.1f um2 (%s)%s" \
    [dict size $groups] $cells $area $listing \
    [expr {[llength $incomplete] ? "; groups that differ from the group table: [join [lrange $incomplete 0 9] {, }]" : ""}]]
  spare_result [expr {[llength $wiring] == 0}] spare_ties [expr {[llength $wiring] ?
    "[llength $wiring] groups wrongly tied: [join [lrange $wiring 0 4] {; }]" :
    "every input on its group's tie cells, every output floating, logic and ties dont_touch, flops not"}]

  # DISTANCE

  # Spares of each type in buckets of the limit's size, so that a register looks only at its own
  # and the neighbouring buckets.
  set buckets {}
  foreach group [dict keys $groups] {
    foreach inst [dict get $groups $group] {
      lassign [spare_centre $inst $dbu] x y
      set key [list [[$inst getMaster] getName] [expr {int(floor($x / $spare_limit))}] [expr {int(floor($y / $spare_limit))}]]
      dict lappend buckets $key [list $x $y]
    }
  }
  set worst 0.0
  set worst_where ""
  set beyond 0
  foreach inst $registers {
    lassign [spare_centre $inst $dbu] rx ry
    set bx [expr {int(floor($rx / $spare_limit))}]
    set by [expr {int(floor($ry / $spare_limit))}]
    foreach master [dict keys $spare_expected] {
      set nearest Inf
      for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
          set key [list $master [expr {$bx + $i}] [expr {$by + $j}]]
          if {![dict exists $buckets $key]} continue
          foreach point [dict get $buckets $key] {
            lassign $point x y
            set nearest [expr {min($nearest, hypot($x - $rx, $y - $ry))}]
          }
        }
      }
      if {$nearest > $spare_limit} {
        incr beyond
        set worst_where "[$inst getName] has no [regsub {_ASAP7.*} $master {}] within $spare_limit um"
      } elseif {$nearest > $worst && $beyond == 0} {
        set worst $nearest
        set worst_where "[$inst getName] to the nearest [regsub {_ASAP7.*} $master {}]"
      }
    }
  }
  if {$beyond} {
    spare_result 0 spare_distance "$beyond register and type pairs beyond $spare_limit um, for example $worst_where"
  } else {
    spare_result 1 spare_distance [format "every one of %d registers within %.2f um of a spare of each type (limit %.0f um), farthest %s" \
      [llength $registers] $worst $spare_limit $worst_where]
  }
}

proc spare_centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# The first thing wrong with one group's wiring, or an empty string
proc spare_group_wiring {insts} {
  set low NULL
  set high NULL
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      set low [[$inst findITerm L] getNet]
    } elseif {[string match TIEHI* $master]} {
      set high [[$inst findITerm H] getNet]
    }
  }
  if {$low eq "NULL" || $high eq "NULL"} {
    return "a tie cell drives no net"
  }
  set group_pins 0
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set flop [string match SDFH* $master]
    if {[string match TIE* $master]} {
      if {![$inst isDoNotTouch]} {
        return "$name is not dont_touch"
      }
      continue
    }
    if {$flop == [$inst isDoNotTouch]} {
      return "$name is [expr {$flop ? "" : "not "}]dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set tie [expr {$flop ? $low : $high}]
        if {$net ne $tie} {
          return "$name/$pin is not on the group's [expr {$flop ? "TIELO" : "TIEHI"}]"
        }
        incr group_pins
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return "$name/$pin drives [$net getName]"
      }
    }
  }
  set tied [expr {[llength [$low getITerms]] + [llength [$high getITerms]] - 2}]
  if {$tied != $group_pins || [llength [$low getBTerms]] + [llength [$high getBTerms]] > 0} {
    return "the tie nets carry [expr {$tied - $group_pins}] pins from outside the group"
  }
  return ""
}

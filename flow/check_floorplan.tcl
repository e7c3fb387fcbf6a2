set database build/flow/place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# UTILIZATION AND ASPECT

# The 56% target is the routed design's. The outline allows the cells to grow by 13% from the scan
# netlist, and placement takes about 3 points of that in its repairs, so the placed cells are judged
# with the growth from the placed database to the routed one: 10.5% in R30 (14,104 to 15,581 um2
# of cells), where 14% on the placed cells gave 58.33% and the routed database measured 57.33%.
set growth 0.105
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100.0 * ($cell_area * (1.0 + $growth) + $macro_area) / $core_area}]
puts [format "utilization %.2f%% placed, %.2f%% with %.1f%% growth (target 56 +- 2)" $utilization $projected [expr {100.0 * $growth}]]
if {abs($projected - 56.0) > 2.0} {
  fail [format "utilization %.2f%% with %.1f%% growth" $projected [expr {100.0 * $growth}]]
}
foreach {name box} [list core $core die $die] {
  set aspect [expr {double([$box dy]) / [$box dx]}]
  puts [format "%s aspect %.4f (target 1.4 +- 0.02)" $name $aspect]
  if {abs($aspect - 1.4) > 0.02} {
    fail [format "%s aspect %.4f" $name $aspect]
  }
}

# MACROS

# Twelve macros, unturned, memories with pins towards the court, register files with pins east,
# and nothing else within 2 um of a macro.
set counts {}
foreach macro $macros {
  dict incr counts [[$macro getMaster] getName]
}
if {$counts ne {fakeram7_256x256 4 fakeregfile_64x64 8} && $counts ne {fakeregfile_64x64 8 fakeram7_256x256 4}} {
  fail "macros are $counts"
}
set center [expr {([$die xMin] + [$die xMax]) / 2}]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {$orient ni {R0 MY}} {
    fail "macro $name is turned to $orient"
  } elseif {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
    set facing MY
  } else {
    set facing [expr {[$box xMax] <= $center ? "MY" : "R0"}]
  }
  if {[info exists facing] && $orient ne $facing} {
    fail "macro $name is $orient, so its pins do not face the court"
  }
  unset -nocomplain facing
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {([$box xMin] - [$core xMin]) % 54 || ([$box yMin] - [$core yMin]) % 270} {
    fail "macro $name is off the placement grid"
  }
}

set halo [expr {round(2 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {$macro eq $inst} continue
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      if {$intruders < 10} {
        fail "[$inst getName] lies within 2 um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders >= 10} {
  fail "$intruders instances in all lie within macro keep-outs"
}

# PINS

# Edge and layers of every port, and the member bands in order from north to south on the west and east.
proc pin_box {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  return [lindex $boxes 0]
}

set member_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [pin_box $bterm]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  if {[regexp {^(mrx_|ctx_)} $name]} {
    set expected west
  } elseif {[regexp {^odu_|^core_clk$} $name]} {
    set expected east
  } elseif {[regexp {^reg_} $name]} {
    set expected north
  } else {
    set expected south
  }
  if {$side ne $expected} {
    fail "port $name is on the $side edge, not the $expected"
  }
  if {$side in {west east} && $layer ni {M4 M6}} {
    fail "port $name is on $layer"
  }
  if {$side in {north south} && $layer ni {M5 M7}} {
    fail "port $name is on $layer"
  }
  if {[regexp {^(mrx|ctx|odu)_[a-z_]+?(\d)(\[\d+\])?$} $name -> group member]} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key "$side $member"
    if {[dict exists $member_span $key]} {
      lassign [dict get $member_span $key] low high
      dict set member_span $key [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
      dict set member_span $key [list $y $y]
    }
  }
}
foreach side {west east} {
  for {set member 1} {$member < 4} {incr member} {
    set upper [dict get $member_span "$side [expr {$member - 1}]"]
    set lower [dict get $member_span "$side $member"]
    if {[lindex $lower 1] >= [lindex $upper 0]} {
      fail "$side pins of member $member are not all south of member [expr {$member - 1}]"
    }
  }
}

# ROUTING LAYERS

set config [read [open flow/config.mk]]
if {![regexp -line {^export MAX_ROUTING_LAYER = M7$} $config]} {
  fail "flow/config.mk does not set MAX_ROUTING_LAYER = M7"
}
set top_routing [[[$block getTech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
          fail "port [$bterm getName] is above M7"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        fail "net [$net getName] is routed above M7"
        break
      }
    }
  }
}

# SCAN CHAINS

# Each chain is followed from scan_in[i] through SI and QN, and through buffers and inverters
# that repair may have added, to scan_out[i].
proc next_stops {net} {
  set stops {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend stops $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

# The clock port of a flop, through clock gates and buffers.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input [$driver findITerm $pin]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[$driver getName]"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set chain_clocks {mrx_clk0 mrx_clk1 mrx_clk2 mrx_clk3 reg_clk}
# Spare flops are tied off and belong to no chain.
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
  }
  if {[regexp {^(DFF|SDFL)} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended ""
  while {$net ne "NULL" && $length <= $flops} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      fail "scan chain $chain branches or stops after $length flops ([llength $stops] next stops)"
      break
    }
    set stop [lindex $stops 0]
    if {[string match scan_out* $stop]} {
      set ended $stop
      break
    }
    incr length
    set clock [clock_root [[$stop findITerm CLK] getNet]]
    set expected [expr {$chain < 5 ? [lindex $chain_clocks $chain] : "core_clk"}]
    if {$clock ne $expected} {
      fail "scan chain $chain holds [$stop getName], clocked from $clock, not $expected"
      break
    }
    set net [[$stop findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  } else {
    puts "scan chain $chain: $length flops"
  }
  incr chained $length
  if {$chain >= 5} {
    lappend core_lengths $length
  }
}
if {$chained != $flops} {
  fail "the chains hold $chained of $flops scan flops"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core_clk chains are unbalanced: $core_lengths"
}

# SPARE CELLS

proc spare_result {passed key message} {
  if {$passed} {
    puts "spares: $message"
  } else {
    fail "spares: $message"
  }
}
source signoff/checks/spares.tcl
spare_checks

if {$failures} {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"

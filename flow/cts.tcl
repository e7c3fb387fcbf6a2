set_thread_count 8
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
source flow/libraries.tcl
read_db $build/place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc constraints/fiddlehead_bmp.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5 at 19.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# TREE PROCEDURES

source flow/reports.tcl

proc is_buffer {inst} {
  set cell [[sta::find_instance [$inst getName]] liberty_cell]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc is_gate {inst} {
  return [get_property [sta::find_instance [$inst getName]] is_clock_gate]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The buffered nets below a net, and the clock pins and clock gates where they end
proc walk {net} {
  set nets {}
  set sinks {}
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[is_gate $inst]} {
        lappend gates $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks $gates]
}

# The trees of a clock: the one from its port and one below each clock gate
proc clock_trees {clock_port} {
  global block
  lassign [walk [[$block findBTerm $clock_port] getNet]] root_nets - gates
  set trees [list $root_nets]
  foreach gate $gates {
    lappend trees [lindex [walk [[$gate findITerm GCLK] getNet]] 0]
  }
  return $trees
}

# Tree nets that a buffer drives, with the mean arrival at their loads (memories aside)
proc tap_arrivals {nets} {
  set taps {}
  foreach net $nets {
    set cells [lmap iterm [loads $net] {expr {[[$iterm getInst] isBlock] ? [continue] : $iterm}}]
    if {[$net getFirstOutput] eq "NULL" || ![llength $cells]} continue
    lappend taps $net [mean [lmap iterm $cells {arrival $iterm}]]
  }
  return $taps
}

# A delay buffer's net belongs to the gate or offset that it delays, and its BUFx2 is too weak to
# drive a long wire to another buffer (118 ps at SS on two memory buffers 68 um away).
proc behind_delay {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]}]
}

proc pin_location {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc distance {net x y} {
  global dbu
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] pin_x pin_y
    set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return [expr {$nearest / double($dbu)}]
}

# A tap may not come to span more than span_limit um with a pin that moves onto it, so that the
# balancing below does not rebuild the long nets that the gate tree levels take apart.
set span_limit 90.0

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_points {net} {
  global dbu
  return [lmap iterm [$net getITerms] {lmap value [pin_location $iterm] {expr {$value / double($dbu)}}}]
}

# The tap within radius um of (x, y) whose arrival is nearest the wanted one; each um of
# extra wire counts as wire_cost ps. No tap may come to span more than span_limit with the pin.
proc nearest_tap {taps x y want radius {skip {}} {wire_cost 0.5} {max_span ""}} {
  global dbu span_limit
  if {$max_span eq ""} {
    set max_span $span_limit
  }
  set best ""
  set best_cost 1e9
  foreach {net time} $taps {
    if {$net in $skip} continue
    set length [distance $net $x $y]
    if {$length > $radius} continue
    set cost [expr {abs($time - $want) + $wire_cost * $length}]
    if {$cost >= $best_cost} continue
    if {$max_span < 1e9 && [span [concat [net_points $net] [list [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]]] > $max_span} continue
    set best $net
    set best_cost $cost
  }
  return $best
}

proc hang {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A tap tried for one pin changes the wires of two nets alone, the one the pin leaves and the one
# it joins (and a moved level buffer's own net), so a try estimates those nets and no others, and
# then marks every delay stale: the per-net estimate does not, and without it the arrivals read
# up to 2 ps off a design-wide estimate's. With it they read the same to the last digit, and a
# try costs about a third of a design-wide estimate and update (about 15 s against 45 s at this
# stage, on four threads beside another run). Each choice, once made, is estimated and timed over
# the whole design again.
proc estimate_nets {nets} {
  foreach net [lsort -unique $nets] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  sta::delays_invalid
}

# Delay buffers in front of clock pins that share a net, next to the first of them. They are SLVT
# like the tree buffers, so that a branch balanced at the slow corner stays balanced at the fast one.
set delay_buffers 0
proc delay_pins {iterms count} {
  global dbu delay_buffers
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  for {set i 0} {$i < $count} {incr i} {
    incr delay_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
  }
}

# MEMORY CLOCK PINS

# The tree builder would give the memories a macro tree of their own, clocked apart from the
# registers. Their clock pins come off the clock nets here and go back on the register tree below.
set memory_pins {}
foreach pin [get_pins -of_objects [get_cells -filter is_memory *] -filter "direction == input"] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set iterm [sta::sta_to_db_pin $pin]
  lappend memory_pins $iterm [get_name $clocks]
  $iterm disconnect
}
puts "CTS: [expr {[llength $memory_pins] / 2}] memory clock pins taken off the tree"

# CLOCK TREES

# Sinks in small clusters keep the leaves balanced, and branch points may stand over the macros,
# since obstruction-aware routing lengthens the branches to the west region by about 30 ps.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 30 \
  -sink_clustering_max_diameter 25 -no_obstruction_aware -repair_clock_nets -apply_ndr none

# The latency balancer delays whole branches against the clock-gate tree; the gates are
# balanced one by one below instead.
set balancer_buffers [get_cells -quiet delaybuf_*]
if {[llength $balancer_buffers]} {
  remove_buffers {*}$balancer_buffers
}

# The tree builder splits the registers from the clock gates behind a buffer of fanout one that
# stands beside the register tree's root, one level (about 30 ps) on every ungated register.
# The port drives both roots directly instead.
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_0_* [$inst getName]]} continue
  set split_net [[$inst getFirstOutput] getNet]
  set root_net [[$inst getFirstInput] getNet]
  foreach load [loads $split_net] {
    hang $load $root_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $split_net
  incr split_buffers
}
puts "CTS: $split_buffers register tree split buffers removed"

# The chip drives each clock port through the SDC's BUFx4, which is weak for a trunk that runs
# from the edge to the root of the tree. A port whose loads all lie more than 40 um from its pin
# gets a BUFx16f beside the pin, which takes the trunk instead.
estimate_parasitics -placement
set core [$block getCoreArea]
foreach clock [get_clocks *] {
  set port [get_name [get_property $clock sources]]
  set net [[$block findBTerm $port] getNet]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  if {[distance $net $pin_x $pin_y] <= 40} continue
  set pins [lmap iterm [loads $net] {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clock_port_$port -net_name clock_port_net_$port
  puts "CTS: $port drives a BUFx16f beside its pin"
}

# A stronger clock gate drives its branch 20 ps faster.
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  }
}

# GATE TREE LEVELS

# The builder drives the gate tree's leaf buffers from one net for each half of the block, about
# 220 um across with up to 14 loads, whose edge reached 280 ps at SS after routing. A tree net
# whose edge at SS is over split_slew here (routing added about a fifth) has its loads cut in
# two at the widest gap across their longer side, and each half wider than group_span once
# more. Each group is driven by a BUFx16f halfway from the driver to the group's centre (a
# single load only when it lies more than 20 um from the driver), so that the wire is shared
# between the two levels: one level more, with up to four short branches in place of one long
# net. A new net that is still slow is split the same way once more.
set split_slew 75.0
set group_span 40.0
set level_pull 0.5
set level_buffers 0

# Only the gate tree, the nets above a clock gate as the builder made them and the levels below
# them, is split. A level in the register tree would make its registers late against the
# balanced gates, and its nets, up to about 85 um across, met 100 ps after routing in R17. The
# gate tree is kept by name, since the balance removes buffers that it leaves without loads.
proc slow_tree_nets {nets} {
  global split_slew gate_tree
  sta::worst_slack_cmd max
  set slow {}
  foreach net $nets {
    if {[$net getFirstOutput] eq "NULL" || ![dict exists $gate_tree [$net getName]]} continue
    foreach iterm [loads $net] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] > $split_slew} {
        lappend slow $net
        break
      }
    }
  }
  return $slow
}

# Loads as {iterm x y}, cut across their longer side at the widest gap between neighbours in
# the middle half, so that a tight cluster stays whole and neither part is small
proc halves {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -real -index $axis $items]
  set count [llength $items]
  set cut [expr {max(1, $count / 4)}]
  set widest -1.0
  for {set index $cut} {$index <= min($count - 1, $count - $count / 4)} {incr index} {
    set gap [expr {[lindex $items $index $axis] - [lindex $items $index-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [list [lrange $items 0 $cut-1] [lrange $items $cut end]]
}

proc split_net {net} {
  global level_buffers dbu group_span level_pull
  set items [lmap iterm [loads $net] {concat $iterm [lmap value [pin_location $iterm] {expr {$value / double($dbu)}}]}]
  set groups {}
  foreach half [halves $items] {
    if {[llength $half] > 1 && [span [lmap item $half {lrange $item 1 2}]] > $group_span} {
      lappend groups {*}[halves $half]
    } else {
      lappend groups $half
    }
  }
  lassign [pin_location [$net getFirstOutput]] driver_x driver_y
  set made {}
  foreach group $groups {
    lassign [lindex $group 0] - first_x first_y
    if {[llength $group] < 2 && abs($first_x - double($driver_x) / $dbu) + abs($first_y - double($driver_y) / $dbu) < 20.0} continue
    set x [expr {double($driver_x) / $dbu + $level_pull * ([mean [lmap item $group {lindex $item 1}]] - double($driver_x) / $dbu)}]
    set y [expr {double($driver_y) / $dbu + $level_pull * ([mean [lmap item $group {lindex $item 2}]] - double($driver_y) / $dbu)}]
    set pins [lmap item $group {sta::find_pin "[[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]"}]
    incr level_buffers
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
      -buffer_name clock_level_$level_buffers -net_name clock_level_net_$level_buffers
    # insert_buffer appends a number to the names it is given, so the new net is found from a load.
    set level_net [[lindex $group 0 0] getNet]
    dict set ::gate_tree [$level_net getName] 1
    lappend made $level_net
  }
  return $made
}

proc clock_tree_nets {} {
  global block
  set nets {}
  foreach clock [get_clocks *] {
    lassign [walk [[$block findBTerm [get_name [get_property $clock sources]]] getNet]] tree_nets - gates
    lappend nets {*}$tree_nets
    foreach gate $gates {
      lappend nets {*}[lindex [walk [[$gate findITerm GCLK] getNet]] 0]
    }
  }
  return $nets
}

set gate_tree {}
foreach net [clock_tree_nets] {
  if {[llength [lindex [walk $net] 2]]} {
    dict set gate_tree [$net getName] 1
  }
}
estimate_parasitics -placement
set split_nets [slow_tree_nets [clock_tree_nets]]
for {set round 1} {$round <= 2 && [llength $split_nets]} {incr round} {
  set made {}
  foreach net $split_nets {
    set new_nets [split_net $net]
    puts [format "CTS: level round %d, %s split into %d groups" $round [$net getName] [llength $new_nets]]
    lappend made {*}$new_nets
  }
  estimate_parasitics -placement
  set split_nets [slow_tree_nets $made]
}
foreach net [slow_tree_nets [clock_tree_nets]] {
  puts "CTS: [$net getName] still over $split_slew ps at SS after the levels"
}

# REGISTER TREE CLONES

# A level in the register tree would make its registers late (above), so a register-tree net
# whose loads see more than clone_slew at SS here has its driver cloned instead. Its loads are cut
# in two as above, and the half whose centre lies farther from the driver gets a copy of the
# driver level_pull of the way towards that centre, on the driver's own input net, so that its
# registers keep their count of levels. In R26 clknet_5_16__leaf_core_clk_regs, nine leaf buffers
# over 30 x 42 um from a driver at one corner, was at 81 ps here and came to 95.9 ps at SS and
# 101.0 ps at FF routed (limit 100); the next slowest register-tree net was at 71 ps.
set clone_slew 75.0
set clone_buffers 0
sta::worst_slack_cmd max
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $gate_tree [$net getName]] || [llength [loads $net]] < 2} continue
  set slew 0.0
  foreach iterm [loads $net] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew <= $clone_slew} continue
  set input_net [[[$driver getInst] getFirstInput] getNet]
  lassign [lmap value [pin_location $driver] {expr {$value / double($dbu)}}] driver_x driver_y
  set items [lmap iterm [loads $net] {concat $iterm [lmap value [pin_location $iterm] {expr {$value / double($dbu)}}]}]
  set far {}
  set far_distance -1.0
  foreach half [halves $items] {
    set x [mean [lmap item $half {lindex $item 1}]]
    set y [mean [lmap item $half {lindex $item 2}]]
    set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$length > $far_distance} {
      set far $half
      set far_distance $length
      set far_x [expr {$driver_x + $level_pull * ($x - $driver_x)}]
      set far_y [expr {$driver_y + $level_pull * ($y - $driver_y)}]
    }
  }
  set pins [lmap item $far {sta::find_pin "[[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]"}]
  incr clone_buffers
  insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $pins -location [list $far_x $far_y] \
    -buffer_name clock_clone_$clone_buffers -net_name clock_clone_net_$clone_buffers
  set clone [[[[lindex $far 0 0] getNet] getFirstOutput] getInst]
  hang [$clone getFirstInput] $input_net
  puts [format "CTS: %s at %.1f ps at SS, %d of its %d loads behind a copy of its driver" \
    [$net getName] $slew [llength $far] [llength $items]]
}
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
puts "CTS: tree built, $level_buffers level buffers"
report_clock_arrivals

# MEMORY CLOCK PINS BACK ON THE TREE

# A memory first hangs on the nearest register leaf.
proc is_register_load {iterm} {
  set inst [$iterm getInst]
  return [expr {![$inst isBlock] && ![is_buffer $inst] && ![is_gate $inst]}]
}

proc nearest_pin {net x y} {
  set best {}
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] pin_x pin_y
    set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$length < $nearest} {
      set nearest $length
      set best [list $pin_x $pin_y]
    }
  }
  return $best
}

# Tries the eight likeliest earlier taps for a late memory clock pin and keeps the one that brings
# it nearest its target, and returns the error left. With level set, a new BUFx16f between the
# pin's buffer and the tap stands halfway along the wire.
set read_levels 0
proc timed_tap {iterm taps mean offset level} {
  global block dbu span_limit read_levels
  sta::worst_slack_cmd max
  set error [expr {[arrival $iterm] - $mean - $offset}]
  if {$error <= 10.0} {
    return $error
  }
  set start_error $error
  set input [[[[$iterm getNet] getFirstOutput] getInst] getFirstInput]
  lassign [pin_location $input] x y
  set want [expr {[arrival $input] - $error}]
  if {$level} {
    incr read_levels
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL \
      -load_pins [sta::find_pin "[[$input getInst] getName]/[[$input getMTerm] getName]"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_read_$read_levels -net_name clock_read_net_$read_levels
    set level_inst [[[$input getNet] getFirstOutput] getInst]
    set input [$level_inst getFirstInput]
    set origin [$input getNet]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set want [expr {[arrival $input] - ([arrival $iterm] - $mean - $offset)}]
  }
  set reach [expr {$level ? 2 * $span_limit : $span_limit}]
  set tries {}
  foreach {net time} $taps {
    if {$time > $want + 5.0 || $time < $want - 60.0 || [behind_delay $net]} continue
    set length [distance $net $x $y]
    if {$length > $reach} continue
    lappend tries [list [expr {abs($time - $want) + 0.3 * $length}] $net]
  }
  set best [$input getNet]
  set hung $best
  set best_error [expr {[arrival $iterm] - $mean - $offset}]
  if {$level} {
    set best_place [lrange [$level_inst getLocation] 0 1]
    set level_net [[$level_inst getFirstOutput] getNet]
  }
  foreach try [lrange [lsort -real -index 0 $tries] 0 7] {
    set net [lindex $try 1]
    if {$level} {
      lassign [nearest_pin $net $x $y] tap_x tap_y
      set mid_x [expr {round(($x + $tap_x) / 2.0)}]
      set mid_y [expr {round(($y + $tap_y) / 2.0)}]
      set point [list [expr {$mid_x / double($dbu)}] [expr {$mid_y / double($dbu)}]]
      if {[span [concat [net_points $net] [list $point]]] > $span_limit} continue
      $level_inst setLocation $mid_x $mid_y
    } elseif {[span [concat [net_points $net] [list [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]]] > $span_limit} {
      continue
    }
    hang $input $net
    if {$level} {
      estimate_nets [list $hung $net $level_net]
    } else {
      estimate_nets [list $hung $net]
    }
    set hung $net
    set trial [expr {[arrival $iterm] - $mean - $offset}]
    if {abs($trial) < abs($best_error)} {
      set best $net
      set best_error $trial
      if {$level} {
        set best_place [list $mid_x $mid_y]
      }
    }
  }
  hang $input $best
  if {$level && abs($best_error) >= abs($start_error)} {
    set level_net [[$level_inst getFirstOutput] getNet]
    foreach load [loads $level_net] {
      hang $load $origin
    }
    odb::dbInst_destroy $level_inst
    odb::dbNet_destroy $level_net
    set best_error $start_error
  } elseif {$level} {
    $level_inst setLocation {*}$best_place
  }
  estimate_parasitics -placement
  puts [format "CTS: %s timed%s tap %s, %.1f ps from its target" \
    [[$iterm getInst] getName] [expr {$level ? " level" : ""}] [$best getName] $best_error]
  return $best_error
}

# A memory clock pin loads 25 fF, as much as a leaf of 30 registers, so each one gets a buffer of
# its own beside the pin. The buffer input goes on the tap of its clock's tree that brings the pin
# to its wanted arrival: the mean register arrival, plus the scheduled offset if it has one. Taps
# are the nets at the ends of the tree (register leaves and the gate tree, whose gates are balanced
# afterwards) and, for an early pin, the nets above its leaf, which lie near it.
proc place_clock_pins {pins {timed 0}} {
  global block
  for {set pass 1} {$pass <= 4} {incr pass} {
    sta::worst_slack_cmd max
    set changes 0
    foreach {iterm clock_port offset} $pins {
      if {![info exists means($clock_port)]} {
        set means($clock_port) [mean [register_arrivals $clock_port]]
        lassign [walk [[$block findBTerm $clock_port] getNet]] tree_nets
        set taps($clock_port) [tap_arrivals $tree_nets]
        set ends($clock_port) [lmap net $tree_nets {
          expr {[llength [lmap load [loads $net] {expr {[is_buffer [$load getInst]] || [[$load getInst] isBlock] ? [continue] : $load}}]] ? $net : [continue]}
        }]
      }
      set error [expr {[arrival $iterm] - $means($clock_port) - $offset}]
      if {abs($error) <= 6.0} continue
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      set input [$buffer getFirstInput]

      # The nets above the present tap lie near it, so they serve as earlier taps too.
      set allowed $ends($clock_port)
      set net [$input getNet]
      while {[$net getFirstOutput] ne "NULL"} {
        set net [[[$net getFirstOutput] getInst] getFirstInput]
        set net [$net getNet]
        lappend allowed $net
      }
      set candidates [dict filter $taps($clock_port) script {net time} {expr {$net in $allowed && ![behind_delay $net]}}]

      lassign [pin_location $input] x y
      set tap [nearest_tap $candidates $x $y [expr {[arrival $input] - $error}] 50 {} 0.15]
      if {$tap eq "" || $tap eq [$input getNet]} continue
      hang $input $tap
      incr changes
    }
    estimate_parasitics -placement
    if {!$changes} break
  }

  # The search above counts wire at 0.15 ps a um, which misjudged taps 60 to 90 um away by up to
  # 60 ps. A pin still late by more than 10 ps tries the earlier taps one at a time, each timed
  # with its wire and load, and keeps the best. Where none serves, a BUFx16f of its own halfway
  # to an earlier tap up to twice span_limit away gives the pin a level of its own.
  if {$timed} {
    foreach {iterm clock_port offset} $pins {
      set error [timed_tap $iterm $taps($clock_port) $means($clock_port) $offset 0]
      if {$error > 10.0} {
        timed_tap $iterm $taps($clock_port) $means($clock_port) $offset 1
      }
    }
  }

  # A pin that no tap brings late enough takes delay buffers at its buffer's input.
  sta::worst_slack_cmd max
  foreach {iterm clock_port offset} $pins {
    set error [expr {[arrival $iterm] - $means($clock_port) - $offset}]
    if {$error >= -12.0} continue
    set input [[[[$iterm getNet] getFirstOutput] getInst] getFirstInput]
    delay_pins [list $input] [expr {max(1, round(-$error / 22.0))}]
  }
  estimate_parasitics -placement
}

sta::worst_slack_cmd max
foreach {iterm clock_port} $memory_pins {
  lassign [walk [[$block findBTerm $clock_port] getNet]] tree_nets
  set leaves [lmap net $tree_nets {
    expr {[llength [lmap load [loads $net] {expr {[is_register_load $load] ? $load : [continue]}}]] ? $net : [continue]}
  }]
  lassign [pin_location $iterm] x y
  hang $iterm [nearest_tap [tap_arrivals $leaves] $x $y [mean [register_arrivals $clock_port]] 1000 {} 0.5 1e9]
}
estimate_parasitics -placement

set memory_count 0
set memory_places {}
foreach {iterm clock_port} $memory_pins {
  lassign [pin_location $iterm] x y
  incr memory_count
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL \
    -load_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_memory_$memory_count -net_name clock_memory_net_$memory_count
  lappend memory_places $iterm $clock_port 0.0
}
estimate_parasitics -placement
place_clock_pins $memory_places

source flow/offsets.tcl

# CLOCK GATES

# Each gate takes one delay buffer a pass while its registers are early. While they are late it
# gives back a delay buffer, or else moves to an earlier tap. The latest register sets the
# insertion, so a gated branch may run well ahead of the ungated registers' mean but only a
# little after it.
set gate_early_margin 20.0
set gate_late_margin 8.0
for {set pass 1} {$pass <= 10} {incr pass} {
  sta::worst_slack_cmd max
  set changes 0
  foreach clock_port [lmap clock [get_clocks *] {get_name [get_property $clock sources]}] {
    lassign [walk [[$block findBTerm $clock_port] getNet]] tree_nets free_sinks gates
    if {![llength $gates]} continue
    if {$pass == 1} {
      set target($clock_port) [mean [lmap iterm $free_sinks {arrival $iterm}]]
    }
    set taps [tap_arrivals $tree_nets]

    # Every gate is judged on the timing at the start of the pass. Delay buffers go in first,
    # since insert_buffer stops (EST-0104) once connections have changed without new parasitics.
    set early {}
    set late {}
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      lassign [walk [[$gate findITerm GCLK] getNet]] - gated_sinks
      set error [expr {[mean [lmap iterm $gated_sinks {arrival $iterm}]] - $target($clock_port)}]
      if {$error >= -$gate_early_margin && $error <= $gate_late_margin} continue
      if {$error < 0} {
        lappend early $clock_pin
      } else {
        lappend late [list $gate $error [arrival $clock_pin]]
      }
    }
    foreach clock_pin $early {
      delay_pins [list $clock_pin] 1
      incr changes
    }

    set loaded {}
    set far {}
    foreach item $late {
      lassign $item gate error clock_arrival
      set clock_pin [$gate findITerm CLK]
      set driver [[$clock_pin getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
        # Another gate may have taken the delay net as its tap, so every load moves up with this one.
        set delay [$driver getInst]
        set delay_net [$clock_pin getNet]
        foreach load [loads $delay_net] {
          hang $load [[$delay getFirstInput] getNet]
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
      } else {
        # A large gated branch is late through its own subtree, and the taps near its gate may all
        # be too late for it, so the search widens before the gate is left late. A gate pin loads
        # an M5 wire lightly (about 0.15 ps a um over 100 um), so the far taps count their wire so.
        # A tap whose driver lies more than 45 um away drives the gate through a BUFx16f halfway
        # along, which the far search allows for, so that no gate hangs at the end of a long wire.
        # The driver counts, not the nearest pin, since gates that moved in the same pass would
        # otherwise serve as stepping stones (lane 3's window gate once hung 113 um out on a
        # register-tree net behind another gate, 87 ps at SS).
        # A gate behind a level buffer already hangs on the buffer's tap, and moving it there again
        # would only build the same level anew.
        set present [list [$clock_pin getNet]]
        if {$driver ne "NULL" && [string match clock_level_* [[$driver getInst] getName]]} {
          lappend present [[[$driver getInst] getFirstInput] getNet]
        }
        lassign [pin_location $clock_pin] x y
        foreach {radius wire_cost level_delay} {30 0.5 0 60 0.15 0 120 0.15 20} {
          set tap [nearest_tap $taps $x $y [expr {$clock_arrival - $error - $level_delay}] $radius $loaded $wire_cost 1e9]
          if {$tap ne "" && $tap ni $present} break
        }
        if {$tap eq "" || $tap in $present} {
          puts [format "CTS: pass %d, %s late by %.1f ps, no earlier tap" $pass [$gate getName] $error]
          continue
        }
        if {$pass > 4} {
          puts [format "CTS: pass %d, %s late by %.1f ps, moved to %s" $pass [$gate getName] $error [$tap getName]]
        }
        hang $clock_pin $tap
        lappend loaded $tap
        lassign [pin_location [$tap getFirstOutput]] tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) > 45.0 * $dbu} {
          lappend far $clock_pin [list $tap_x $tap_y]
        }
      }
      incr changes
    }

    estimate_parasitics -placement
    foreach {clock_pin tap_point} $far {
      lassign [pin_location $clock_pin] x y
      lassign $tap_point tap_x tap_y
      incr level_buffers
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL \
        -load_pins [sta::find_pin "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"] \
        -location [list [expr {($x + $tap_x) / 2.0 / $dbu}] [expr {($y + $tap_y) / 2.0 / $dbu}]] \
        -buffer_name clock_level_$level_buffers -net_name clock_level_net_$level_buffers
      dict set gate_tree [[$clock_pin getNet] getName] 1
    }

    # A leaf buffer left without loads is removed with its net.
    foreach net $tree_nets {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![llength [loads $net]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
    }
  }
  estimate_parasitics -placement
  puts "CTS: gate balance pass $pass, $changes gates changed"
  if {!$changes} break
}
report_clock_arrivals

source flow/clock_trim.tcl

# The balance and the trim load some nets again, and a net that they leave over split_slew is
# split once more.
foreach net [slow_tree_nets [clock_tree_nets]] {
  puts "CTS: [$net getName] over $split_slew ps at SS after the balance, split into [llength [split_net $net]] groups"
}
estimate_parasitics -placement

# The gate balance and the leaf trim move the registers' mean, so the memory clock pins are
# placed again against it, each at its planned offset.
set memory_targets {}
foreach {iterm clock_port -} $memory_places {
  set offset 0.0
  foreach {made_iterm - made_offset} $memory_offsets {
    if {$made_iterm eq $iterm} {
      set offset $made_offset
    }
  }
  lappend memory_targets $iterm $clock_port $offset
}
place_clock_pins $memory_targets 1
mend_loop_offsets "after the balance"

detailed_placement
estimate_parasitics -placement
puts "CTS: clock balance done, $delay_buffers delay buffers"
report_clock_arrivals
foreach net [slow_tree_nets [clock_tree_nets]] {
  puts "CTS: [$net getName] over $split_slew ps at SS in the balanced tree"
}
write_offset_table

source flow/restitch.tcl

write_db $build/cts_tree.odb

# TIMING REPAIR

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
source constraints/fiddlehead_bmp.func.sdc

# The scan enable is left free in the flow, so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# The scan enable and test mode reach every flop and clock gate, and under case analysis the
# placement stage left both unbuffered, so test mode is freed for the design repair alone.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

puts "CTS: before repair"
report_corner_slacks

set area_before [rsz::design_area]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}
set area_setup [rsz::design_area]
# Only hold repair may use the HB delay cells, which the platform's list bars: the design and
# setup repairs would take them for plain buffers.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# The route stage repairs hold again on global-route wires, so only clear misses are taken here.
repair_timing -hold -hold_margin 5 -verbose
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} continue
  set master [$inst getMaster]
  incr hold_count
  dict incr hold_masters [$master getName]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
detailed_placement
check_placement -verbose
write_db $build/cts.odb

# REPORTS

estimate_parasitics -placement

puts "CTS: after repair"
report_corner_slacks
report_clock_arrivals
report_port_registers
report_design_area
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "CTS: setup repair added %.1f um2, hold repair %d cells, %.1f um2 (%.1f%% of %.0f um2 of cells)" \
  [expr {($area_setup - $area_before) * 1e12}] $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
puts "CTS: hold cells $hold_masters"
report_hold_classes CTS
puts [format "CTS: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew capacitance fanout} -digits 1


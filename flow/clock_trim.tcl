# LEAF TRIM

# The tree builder and the gate balance leave whole leaves early or late: the far corners of the
# main tree and the subtrees of large gated groups spread over 80 ps. A leaf whose registers
# arrive more than trim_window after the clock's mean moves its buffer to an earlier tap of the
# same tree, and one more than trim_window before it takes a delay buffer at its buffer's input.
set trim_window 22.0
foreach clock [get_clocks *] {
  set clock_port [get_name [get_property $clock sources]]
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::worst_slack_cmd max
    set mean_arrival [mean [register_arrivals $clock]]

    # The trees of a clock: the one from its port and one below each clock gate
    lassign [walk [[$block findBTerm $clock_port] getNet]] root_nets - gates
    set trees [list $root_nets]
    foreach gate $gates {
      lappend trees [lindex [walk [[$gate findITerm GCLK] getNet]] 0]
    }

    # Judged on the timing at the start of the pass; delay buffers go in before any tap moves.
    # Nets behind delay buffers carry scheduled offsets or gate balance and stay as they are.
    set early {}
    set late {}
    set outliers {}
    foreach tree_nets $trees {
      set taps [tap_arrivals $tree_nets]
      foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} continue
        foreach load [loads $net] {
          if {![is_register_load $load]} continue
          set time [arrival $load]
          if {abs($time - $mean_arrival) > 1.5 * $trim_window} {
            lappend outliers [list $load [expr {$time - ($time - $mean_arrival) * 0.8}] $taps]
          }
        }
      }
      foreach {net time} $taps {
        set registers [lmap load [loads $net] {expr {[is_register_load $load] ? $load : [continue]}}]
        if {![llength $registers] || [llength $registers] != [llength [loads $net]]} continue
        set buffer [[$net getFirstOutput] getInst]
        if {[string match clock_delay_* [$buffer getName]]} continue
        set buffer_input [$buffer getFirstInput]
        if {$time - $mean_arrival > $trim_window} {
          set wanted [expr {[arrival $buffer_input] - ($time - $mean_arrival - $trim_window / 2.0)}]
          lappend late [list $buffer_input $wanted $taps $net]
        } elseif {$mean_arrival - $time > $trim_window} {
          lappend early $buffer_input
        }
      }
    }
    foreach buffer_input $early {
      delay_pins [list $buffer_input] 1
    }
    set moved 0
    set loaded {}
    foreach item $late {
      lassign $item buffer_input wanted taps leaf
      set candidates [dict filter $taps script {net time} {expr {$net ne $leaf}}]
      lassign [pin_location $buffer_input] x y
      foreach radius {40 80} {
        set tap [nearest_tap $candidates $x $y $wanted $radius $loaded 0.15]
        if {$tap ne "" && $tap ne [$buffer_input getNet]} break
      }
      if {$tap eq "" || $tap eq [$buffer_input getNet]} continue
      hang $buffer_input $tap
      lappend loaded $tap
      incr moved
    }

    # Single registers that the tree hung on a long upper net, far from the mean either way,
    # move to the tap of their tree that brings them nearest it.
    set moved_registers 0
    foreach {pin_item} $outliers {
      lassign $pin_item iterm wanted taps
      lassign [pin_location $iterm] x y
      set tap [nearest_tap $taps $x $y $wanted 40 {} 0.15]
      if {$tap eq "" || $tap eq [$iterm getNet]} continue
      hang $iterm $tap
      incr moved_registers
    }
    estimate_parasitics -placement
    puts [format "CTS: %s leaf trim pass %d, mean %.1f ps, %d early leaves delayed, %d of %d late leaves and %d of %d outlying registers moved" \
      $clock_port $pass $mean_arrival [llength $early] $moved [llength $late] $moved_registers [llength $outliers]]
    if {![llength $early] && !$moved && !$moved_registers} break
  }
}

# LEAF TRIM

# The gate balance leaves some leaves of the main tree and of large gated groups early. A leaf
# whose registers arrive more than trim_early before the clock's mean takes a delay buffer at its
# buffer's input. Late leaves stay where they are: moving a leaf onto an earlier net of the tree
# loads that net, and the net's whole subtree, often the late one itself, comes later.
set trim_early 20.0

foreach clock [get_clocks *] {
  set clock_port [get_name [get_property $clock sources]]
  for {set pass 1} {$pass <= 6} {incr pass} {
    sta::worst_slack_cmd max
    set mean_arrival [mean [register_arrivals $clock]]

    # Nets behind delay buffers carry scheduled offsets or gate balance and stay as they are. The
    # builder's dummy loads (clkload) beside a leaf's registers do not keep it from the trim.
    set early {}
    foreach tree_nets [clock_trees $clock_port] {
      foreach {net time} [tap_arrivals $tree_nets] {
        set registers [lmap load [loads $net] {expr {[is_register_load $load] ? $load : [continue]}}]
        set dummies [lmap load [loads $net] {expr {[string match clkload* [[$load getInst] getName]] ? $load : [continue]}}]
        if {![llength $registers] || [llength [lsort -unique [concat $registers $dummies]]] != [llength [loads $net]]} continue
        set buffer [[$net getFirstOutput] getInst]
        if {[string match clock_delay_* [$buffer getName]]} continue
        if {$mean_arrival - $time > $trim_early} {
          lappend early [$buffer getFirstInput]
        }
      }
    }
    foreach buffer_input $early {
      delay_pins [list $buffer_input] 1
    }
    estimate_parasitics -placement
    puts [format "CTS: %s leaf trim pass %d, mean %.1f ps, %d early leaves delayed" \
      $clock_port $pass $mean_arrival [llength $early]]
    if {![llength $early]} break
  }
}

# SLOW CLOCK PINS

# The tree builder leaves a few registers at the end of long wires: on an upper net beside its
# own buffers (61 ps at TT on one of ours), or four registers 88 um from the rest of their gated
# leaf (74 ps). signoff holds every register clock pin to 60 ps at TT, so the registers of a net
# whose clock pins are over slow_limit at SS, which bounds TT, get a BUFx4 beside them.
set slow_limit 50.0
set leaf_buffers 0
sta::worst_slack_cmd max
foreach clock [get_clocks *] {
  set clock_port [get_name [get_property $clock sources]]
  set groups {}
  foreach net [concat {*}[clock_trees $clock_port]] {
    set slow {}
    foreach load [loads $net] {
      if {![is_register_load $load] || [string match clkload* [[$load getInst] getName]]} continue
      set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {[get_property $pin slew_max] > $slow_limit} {
        lappend slow $pin
      }
    }
    if {[llength $slow]} {
      lappend groups $slow
    }
  }
  set count 0
  foreach pins $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
    }
    incr leaf_buffers
    incr count [llength $pins]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
      -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_net_$leaf_buffers
  }
  puts "CTS: $clock_port $count registers with slow clock pins behind [llength $groups] buffers"
}
estimate_parasitics -placement

# Such a group is late by the long wire and its buffer, and where its registers are port
# registers signoff holds them within 47 ps of the mean. Each buffer's input moves to the net of
# the same tree that brings its registers nearest the clock's mean, searched up to 100 um away.
# Registers of a made offset aim at the mean plus their planned offset instead (in R25 the
# buffer of 16 registers of lane 2's increment group moved to the mean).
set planned_at {}
foreach row $offset_rows {
  lassign $row - - planned made - - - - pins
  if {$made ne "yes"} continue
  foreach iterm $pins {
    dict set planned_at [[$iterm getInst] getName] $planned
  }
}
sta::worst_slack_cmd max
foreach clock [get_clocks *] {
  set clock_port [get_name [get_property $clock sources]]
  set mean_arrival [mean [register_arrivals $clock]]
  foreach tree_nets [clock_trees $clock_port] {
    set taps [tap_arrivals [lmap net $tree_nets {
      set driver [$net getFirstOutput]
      expr {$driver ne "NULL" && [string match clock_leaf_* [[$driver getInst] getName]] ? [continue] : $net}
    }]]
    foreach net $tree_nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_leaf_* [[$driver getInst] getName]]} continue
      set input [[$driver getInst] getFirstInput]
      set planned [mean [lmap load [loads $net] {
        set name [[$load getInst] getName]
        expr {[dict exists $planned_at $name] ? [dict get $planned_at $name] : 0.0}
      }]]
      set error [expr {[mean [lmap load [loads $net] {arrival $load}]] - $mean_arrival - $planned}]
      if {abs($error) <= 10.0} continue
      lassign [pin_location $input] x y
      set tap [nearest_tap $taps $x $y [expr {[arrival $input] - $error}] 100 {} 0.15]
      if {$tap eq "" || $tap eq [$input getNet]} continue
      hang $input $tap
      puts [format "CTS: %s moved to %s, its registers %.1f ps from the mean plus %.1f ps of plan before" \
        [[$driver getInst] getName] [$tap getName] $error $planned]
    }
  }
}
estimate_parasitics -placement

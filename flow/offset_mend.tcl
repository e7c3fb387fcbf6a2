# THE OFFSET RECORD ON THE ROUTED DATABASE

# Sourced by the ECO (flow/eco.tcl) after signoff/checks/session.tcl, whose measure of the offset
# record make check-offsets reads too: each sink against the mean arrival of its tree's balanced
# sinks at the slowest corner, on the extracted parasitics. The tree stage places the offsets that
# it makes, but an entry that was not made stays wherever the balanced tree puts it, with a plan of
# 0 ps. On R39's routed database the west region's subtree of core_clk came out late at every
# level: the leaf buffers on clknet_5_5__leaf_core_clk_regs (20 of them, against 4 to 16 on the
# other level-5 nets) saw their clock at -7 to -13 ps against the balanced mean, where those on
# clknet_5_16__leaf_core_clk_regs, 30 um north, saw it at -25 ps. lane[1]'s sink NCO accumulator
# (47 registers, no offset made) and lane[0]'s sink NCO carry hung on its leaves, 25.2 and 20.3 ps
# off their plan, against the record's tolerance of 20 ps.

# An entry's registers on one tree net are mended when one of them lies more than
# offset_mend_limit ps off its plan, which leaves 5 ps of the tolerance for the rest of the ECO.
set offset_mend_limit 15.0
# The mend gives late registers leaves of their own, the tree's leaf buffer with up to
# offset_leaf_loads loads, fed from a level net of the same tree and chosen by a model of the
# routed tree at SS. Two tries on R39's routed database set the model (run R40):
# - Leaves placed at their registers and fed from clknet_5_5__leaf_core_clk_regs itself (eight of
#   them) made its loads 10 ps later and its worst load slew rise from 92 to 101 ps, and the
#   moved registers ended 23 to 32 ps late.
# - Leaves placed at their registers and fed from the nearest early level nets (two from
#   clock_clone_net_116503, one from clknet_5_16__leaf_core_clk_regs, 20 to 35 um away): each
#   such leaf made its feed's stage about 5 ps slower, its input wire added 4.5 ps and left it
#   70 to 80 ps of input slew, and the leaf took 30 ps to its 13 registers. The registers ended at
#   +11.5 ps (one leaf on the net) and +17 to +20 ps (two leaves on the net).
# A leaf therefore stands next to its feed's nearest pin, a quarter of the way towards its
# registers, so that the feed takes one input and a short wire (offset_feed_load ps a leaf) and
# the leaf drives the long wire, as the tree's own leaves do (28 ps with 9 loads close by, 33 to
# 35 ps with 30 loads over 35 to 40 um on R39's database): offset_leaf_stage ps and
# offset_leaf_wire ps for each um from the leaf to its registers. A feed takes at most
# offset_feed_leaves new leaves, and only a net whose loads see at most offset_feed_slew ps.
set offset_leaf_loads 20
set offset_leaf_cell BUFx16f_ASAP7_75t_SL
set offset_leaf_stage 28.0
set offset_leaf_wire 0.15
set offset_feed_load 2.0
set offset_feed_leaves 2
set offset_feed_slew 60.0
set offset_feed_radius 60.0
# A leaf is placed only where the model puts its registers within offset_leaf_aim ps of the plan.
set offset_leaf_aim 10.0

# The entries' registers more than limit ps off their plan, by entry and clock net, as
# {endpoint made net_name {{pin error_ps port} ...}}, worst first. The balanced mean arrival of
# each clock port is kept in offset_means.
proc offset_misses {offsets limit} {
  global offset_means
  set measured [offset_sinks $offsets]
  set means [dict get $measured means]
  set offset_means $means
  set misses {}
  dict for {index sinks} [dict get $measured entry_sinks] {
    set entry [lindex $offsets $index]
    set target [expr {[dict get $entry made] ? [dict get $entry planned] : 0.0}]
    set by_net {}
    foreach sink $sinks {
      lassign $sink pin arrival port
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend by_net [$net getName] [list $pin [expr {$arrival - [dict get $means $port] - $target}] $port]
    }
    dict for {name items} $by_net {
      set worst [tcl::mathfunc::max {*}[lmap item $items {expr {abs([lindex $item 1])}}]]
      if {$worst > $limit} {
        lappend misses [list $worst [dict get $entry endpoint] [dict get $entry made] $name $items]
      }
    }
  }
  return [lmap miss [lsort -real -decreasing -index 0 $misses] {lrange $miss 1 end}]
}

proc report_offset_misses {misses limit when} {
  puts [format "ECO: %d nets with an entry of the offset record more than %.0f ps off its plan %s" \
    [llength $misses] $limit $when]
  foreach miss $misses {
    lassign $miss endpoint made name items
    set errors [lmap item $items {lindex $item 1}]
    puts [format "ECO:   %-50s %2d registers on %-34s %+6.1f to %+6.1f ps" $endpoint [llength $items] $name \
      [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  }
}

# The level nets of the tree from a clock port that buffers alone reach (no clock gate, so that a
# register keeps its gating), each net whose loads are all buffer inputs, as {net time_ps slew_ps}
# with its loads' mean arrival against mean_arrival and their worst slew.
proc offset_feeds {port mean_arrival} {
  set block [ord::get_db_block]
  set feeds {}
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set times {}
    set slew 0.0
    set level 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[sta::find_instance [$inst getName]] liberty_cell]
      if {$cell eq "NULL" || ![$cell is_buffer]} {
        set level 0
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend times [get_property $pin arrival_max_rise]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
    set driver [$net getFirstOutput]
    if {$level && [llength $times] && $driver ne "NULL"
        && ![regexp {^clock_(delay|offset|memory|read)_} [[$driver getInst] getName]]} {
      lappend feeds [list $net [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean_arrival}] $slew]
    }
  }
  return $feeds
}

# A net's nearest pin to (x, y), in database units, as {distance_um pin_x pin_y}
proc offset_nearest {net x y} {
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set point [list $pin_x $pin_y]
    }
  }
  return [concat [expr {$nearest / double([[ord::get_db_block] getDbUnitsPerMicron])}] $point]
}

# Registers of an entry that was not made and that lie late on a leaf net move to leaves of their
# own: those below one level net, in order along x and in equal shares of at most
# offset_leaf_loads, each share on a new leaf next to the level net whose model arrival at the
# registers lies nearest the plan, and fed from it. Returns the number of new leaves and the nets that lost
# loads, whose wires are routed again. Early registers, made offsets (whose delay buffers the tree
# stage placed), nets that no tree buffer drives, registers already on a leaf of their own and
# shares that no feed brings within offset_leaf_aim ps are reported, not mended.
proc mend_offset_misses {misses} {
  global offset_means offset_leaf_loads offset_leaf_cell offset_leaf_stage offset_leaf_wire offset_feed_load \
    offset_feed_leaves offset_feed_slew offset_feed_radius offset_leaf_aim
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Late registers by the level net above their leaf: {pin iterm x y error port}
  set groups {}
  set left {}
  foreach miss $misses {
    lassign $miss endpoint made name items
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set errors [lmap item $items {lindex $item 1}]
    set reason ""
    if {$made} {
      set reason "a made offset"
    } elseif {[tcl::mathfunc::min {*}$errors] < 0} {
      set reason "early registers"
    } elseif {$driver eq "NULL" || ![[[sta::find_instance [[$driver getInst] getName]] liberty_cell] is_buffer]} {
      set reason "no tree buffer drives the net"
    } elseif {[string match clock_offset_* [[$driver getInst] getName]]} {
      set reason "already on a leaf of its own"
    }
    if {$reason ne ""} {
      puts "ECO: offset of $endpoint on $name not mended: $reason"
      continue
    }
    set above [[[$driver getInst] getFirstInput] getNet]
    foreach item $items {
      lassign $item pin error port
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] - x y
      dict lappend groups [$above getName] [list $pin $iterm $x $y $error $port $endpoint]
    }
    lappend left $net
  }
  set leaves 0
  set feeds_of {}
  set added {}
  dict for {above registers} $groups {
    set registers [lsort -integer -index 2 $registers]
    set port [lindex $registers 0 5]
    if {![dict exists $feeds_of $port]} {
      dict set feeds_of $port [offset_feeds $port [dict get $offset_means $port]]
    }
    set shares [expr {int(ceil([llength $registers] / double($offset_leaf_loads)))}]
    set size [expr {int(ceil([llength $registers] / double($shares)))}]
    for {set first 0} {$first < [llength $registers]} {incr first $size} {
      set share [lrange $registers $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap item $share {lindex $item 2}]] / double([llength $share])}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $share {lindex $item 3}]] / double([llength $share])}]
      set errors [lmap item $share {lindex $item 4}]
      set endpoints [lsort -unique [lmap item $share {lindex $item 6}]]
      set best ""
      set best_model 1e9
      set best_place {}
      foreach feed [dict get $feeds_of $port] {
        lassign $feed net time slew
        set count [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
        if {$count >= $offset_feed_leaves || $slew > $offset_feed_slew} continue
        lassign [offset_nearest $net $x $y] length pin_x pin_y
        if {$length > $offset_feed_radius} continue
        set model [expr {$time + $offset_feed_load * ($count + 1) + $offset_leaf_stage + $offset_leaf_wire * 0.75 * $length}]
        if {abs($model) < abs($best_model)} {
          set best $net
          set best_model $model
          set best_place [list [expr {($pin_x + 0.25 * ($x - $pin_x)) / $dbu}] [expr {($pin_y + 0.25 * ($y - $pin_y)) / $dbu}]]
        }
      }
      if {$best eq "" || abs($best_model) > $offset_leaf_aim} {
        puts [format "ECO: offset of %s: %d registers %+.1f to %+.1f ps off the plan below %s not mended: no feed within %.0f ps of the plan" \
          [join $endpoints ", "] [llength $share] [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $above $offset_leaf_aim]
        continue
      }
      # The new leaf drives the registers of the share's first net, and the others join its net.
      set first_net [[lindex $share 0 1] getNet]
      set pins [lmap item $share {expr {[[lindex $item 1] getNet] eq $first_net ? [lindex $item 0] : [continue]}}]
      incr leaves
      insert_buffer -buffer_cell $offset_leaf_cell -load_pins $pins -location $best_place \
        -buffer_name clock_offset_$leaves -net_name clock_offset_net_$leaves
      set leaf [[[lindex $share 0 1] getNet] getFirstOutput]
      set leaf_net [$leaf getNet]
      foreach item $share {
        set iterm [lindex $item 1]
        if {[$iterm getNet] ne $leaf_net} {
          $iterm disconnect
          $iterm connect $leaf_net
        }
      }
      set input [[$leaf getInst] getFirstInput]
      $input disconnect
      $input connect $best
      dict incr added [$best getName]
      puts [format "ECO: offset of %s: %d registers %+.1f to %+.1f ps off the plan move to %s at (%.1f, %.1f) um, fed from %s, model %+.1f ps" \
        [join $endpoints ", "] [llength $share] [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] \
        [[$leaf getInst] getName] {*}$best_place [$best getName] $best_model]
    }
  }
  return [list $leaves $left]
}

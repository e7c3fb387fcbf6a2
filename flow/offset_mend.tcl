# THE OFFSET RECORD ON THE ROUTED DATABASE

# Sourced by the ECO (flow/eco.tcl) after signoff/checks/session.tcl, whose measure of the offset
# record make check-offsets reads too: each sink against the mean arrival of its tree's balanced
# sinks at the slowest corner, on the extracted parasitics. The tree stage places the offsets that
# it makes, but an entry that was not made stays wherever the balanced tree puts it, with a plan of
# 0 ps. On R39's routed database the leaves of one level-5 net of core_clk in the west region came
# out 19 to 28 ps late at SS, and lane[1]'s sink NCO accumulator (47 registers, no offset made)
# and lane[0]'s sink NCO carry hung on them, 25.2 and 20.3 ps off their plan, against the record's
# tolerance of 20 ps. Leaves of the same net with at most ten loads came out 9 to 10 ps late.

# An entry's registers on one tree net are mended when one of them lies more than
# offset_mend_limit ps off its plan, which leaves 5 ps of the tolerance for the rest of the ECO.
set offset_mend_limit 15.0
# Loads of each leaf that the mend adds, the tree's leaf buffer
set offset_leaf_loads 8
set offset_leaf_cell BUFx16f_ASAP7_75t_SL

# The entries' registers more than limit ps off their plan, by entry and clock net, as
# {endpoint made net_name {{pin error_ps} ...}}, worst first
proc offset_misses {offsets limit} {
  set measured [offset_sinks $offsets]
  set means [dict get $measured means]
  set misses {}
  dict for {index sinks} [dict get $measured entry_sinks] {
    set entry [lindex $offsets $index]
    set target [expr {[dict get $entry made] ? [dict get $entry planned] : 0.0}]
    set by_net {}
    foreach sink $sinks {
      lassign $sink pin arrival port
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend by_net [$net getName] [list $pin [expr {$arrival - [dict get $means $port] - $target}]]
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

# Registers of an entry that was not made and that lie late on a leaf net move to leaves of their
# own, BUFx16f with up to offset_leaf_loads loads each, placed at the registers and fed from the
# net that feeds their old leaf: the old leaf's wire and its other loads are left out of their
# clock path. Returns the number of new leaves and the nets that lost loads, whose wires are
# routed again. Early registers, made offsets (whose delay buffers the tree stage placed), nets
# that no tree buffer drives and registers already on a leaf of their own are reported, not mended.
proc mend_offset_misses {misses} {
  global offset_leaf_loads offset_leaf_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves 0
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
    set feed [[[$driver getInst] getFirstInput] getNet]
    # The registers in order along x, in equal shares of at most offset_leaf_loads
    set placed {}
    foreach item $items {
      set iterm [sta::sta_to_db_pin [lindex $item 0]]
      lassign [$iterm getAvgXY] - x y
      lappend placed [list $x $y [lindex $item 0] $iterm [lindex $item 1]]
    }
    set placed [lsort -integer -index 0 $placed]
    set shares [expr {int(ceil([llength $placed] / double($offset_leaf_loads)))}]
    set size [expr {int(ceil([llength $placed] / double($shares)))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set share [lrange $placed $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap item $share {lindex $item 0}]] / double([llength $share]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $share {lindex $item 1}]] / double([llength $share]) / $dbu}]
      incr leaves
      insert_buffer -buffer_cell $offset_leaf_cell -load_pins [lmap item $share {lindex $item 2}] \
        -location [list $x $y] -buffer_name clock_offset_$leaves -net_name clock_offset_net_$leaves
      set leaf [[[lindex $share 0 3] getNet] getFirstOutput]
      set input [[$leaf getInst] getFirstInput]
      $input disconnect
      $input connect $feed
      set share_errors [lmap item $share {lindex $item 4}]
      puts [format "ECO: offset of %s: %d registers %+.1f to %+.1f ps off the plan move from %s to %s at (%.1f, %.1f) um, fed from %s" \
        $endpoint [llength $share] [tcl::mathfunc::min {*}$share_errors] [tcl::mathfunc::max {*}$share_errors] \
        $name [[$leaf getInst] getName] $x $y [$feed getName]]
    }
    lappend left $net
  }
  return [list $leaves $left]
}

# SCAN ORDER BY CLOCK LEAF

# The placement stage stitched by location before there was a tree, so two successive flops often
# hang on different leaves, and the shift path then needs hold delay for the skew between them.
# Each chain keeps its flops, its first and its last flop; the flops between are put in the order of
# their leaf nets, so that nearly every shift path starts and ends on one leaf.
proc leaf_order {flops} {
  set groups {}
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    dict lappend groups [[$flop findITerm CLK] getNet] [list $flop $flop_x $flop_y]
  }
  set ordered {}
  lassign [[lindex $flops 0] getLocation] x y
  while {[dict size $groups]} {
    set best ""
    set best_distance 1e18
    dict for {leaf members} $groups {
      foreach member $members {
        lassign $member - flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best

    # Inside a leaf, the nearest remaining flop comes next.
    while {[llength $members]} {
      set next 0
      set next_distance 1e18
      set index 0
      foreach member $members {
        lassign $member - flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $next_distance} {
          set next $index
          set next_distance $distance
        }
        incr index
      }
      lassign [lindex $members $next] flop x y
      set members [lreplace $members $next $next]
      lappend ordered $flop
    }
  }
  return $ordered
}

set chain_file [open $build/scan_chains.txt]
set chains {}
set headers {}
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain } $line]} {
    lappend headers $line
    lappend chains {}
  } elseif {[string trim $line] ne ""} {
    set flop [$block findInst [string trim $line]]
    if {$flop eq "NULL"} {
      error "scan flop [string trim $line] is not in the database"
    }
    lset chains end [concat [lindex $chains end] [list $flop]]
  }
}
close $chain_file
if {[llength $chains] != 16} {
  error "$build/scan_chains.txt lists [llength $chains] chains, not 16"
}

set leaf_changes_before 0
set leaf_changes_after 0
set listing [open $build/cts_scan_chains.txt w]
foreach header $headers flops $chains {
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops $index-1] findITerm CLK] getNet]} {
      incr leaf_changes_before
    }
  }
  set middle [lrange $flops 1 end-1]
  set flops [concat [lrange $flops 0 0] [leaf_order $middle] [lrange $flops end end]]

  # Each flop after the first takes the previous flop's output net on SI; a buffer left without
  # loads on the old shift net goes with its net.
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set shift_input [$flop findITerm SI]
    set old_net [$shift_input getNet]
    set new_net [[[lindex $flops $index-1] findITerm QN] getNet]
    if {$old_net eq $new_net} continue
    $shift_input disconnect
    $shift_input connect $new_net
    while {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
      set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set driver [$old_net getFirstOutput]
      if {[llength $loads] || $driver eq "NULL" || ![is_buffer [$driver getInst]]} break
      set buffer [$driver getInst]
      set upstream [[$buffer getFirstInput] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      set old_net $upstream
    }
    if {[[$flop findITerm CLK] getNet] ne [[[lindex $flops $index-1] findITerm CLK] getNet]} {
      incr leaf_changes_after
    }
  }
  puts $listing $header
  foreach flop $flops {
    puts $listing "  [$flop getName]"
  }
}
close $listing
puts "CTS: scan order by clock leaf, $leaf_changes_before leaf changes along the chains before, $leaf_changes_after after"

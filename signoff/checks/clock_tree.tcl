source signoff/checks/session.tcl

set skew_limit 80.0
set insertion_limit 350.0
set offset_limit 150.0
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks"}]
file mkdir $work

# SESSIONS

# Without a corner and mode this script runs itself once for each pair and gathers the results.
if {![info exists ::env(CHECK_CORNER)]} {
  if {[catch {required_file CHECK_DATABASE; read_offsets [required_file CHECK_OFFSETS]} problem]} {
    puts "FAIL clock_tree $problem"
    exit 1
  }
  set failed 0
  foreach {corner process} $check_corners {
    foreach {mode sdc} $check_modes {
      set log $work/clock_tree.$corner.$mode.log
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_MODE) $mode
      catch {exec openroad -no_splash -no_init -threads 4 -exit [info script] >& $log}
      set complete 0
      set file [open $log]
      while {[gets $file line] >= 0} {
        if {$line eq "COMPLETE"} {
          set complete 1
        } elseif {[regexp {^(PASS|FAIL|NOTE) } $line]} {
          puts $line
          if {[string match FAIL* $line]} {
            set failed 1
          }
        }
      }
      close $file
      if {!$complete} {
        puts "FAIL clock_tree $process/$mode session stopped early, see $log"
        set failed 1
      }
    }
  }
  exit $failed
}

# ONE CORNER AND MODE

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set process [dict get $check_corners $corner]
set tag "$process/$mode"
set failures 0

proc result {passed message} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $message"
  if {!$passed} {
    incr failures
  }
}

set offsets [lmap entry [read_offsets [required_file CHECK_OFFSETS]] {
  expr {[dict get $entry made] ? $entry : [continue]}
}]

read_corner_libraries $corner
read_db [required_file CHECK_DATABASE]
read_sdc [dict get $check_modes $mode]
# In shift mode test_mode holds every clock gate's SE at 1, so each gate passes the clock. OpenSTA
# drops a gate's clock arc under a constant enable, which would leave the gated registers with no
# clock; test_mode is freed here, and only the clock arrivals are read from this session.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
set_propagated_clock [all_clocks]
set parasitics [load_parasitics $work/clock_tree.$corner.$mode.spef]
puts "NOTE clock_tree $tag: parasitics $parasitics"
set trees [clock_trees]

# Transition limits on clock paths, as the timer holds them after reading the SDC
set written $work/clock_tree.$corner.$mode.sdc
write_sdc $written
set slew_limits {}
set file [open $written]
while {[gets $file line] >= 0} {
  if {[regexp {^set_max_transition\s(.*-clock_path.*)\[get_clocks \{?([^\]\}]+)\}?\]} $line -> options clocks]} {
    set limit [lindex [regexp -all -inline {[0-9][-0-9.eE]*} $options] end]
    foreach clock $clocks {
      if {![dict exists $slew_limits $clock] || $limit < [dict get $slew_limits $clock]} {
        dict set slew_limits $clock $limit
      }
    }
  }
}
close $file

# Port registers, which must stay on the balanced tree. The static test inputs reach every flop
# and the asynchronous resets reach only synchronizers, and neither has a port budget.
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match {*rst_n*} [get_name $port]] && [get_name $port] ni {test_mode scan_en}} {
    lappend budget_inputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $budget_inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
  dict set port_registers [string map {\\ {}} [get_full_name $cell]] 1
}

# PER CLOCK TREE

set matched {}
dict for {port tree} $trees {
  set clock [dict get $tree clock]
  set period [get_property [get_clocks $clock] period]
  set balanced {}
  set offset_sinks {}
  set unclocked 0
  foreach sink [dict get $tree sinks] {
    set name [string map {\\ {}} [get_full_name [lindex $sink 0]]]
    set arrival [sink_arrival $sink $period]
    if {$arrival eq ""} {
      if {!$unclocked} {
        set unclocked_example $name
      }
      incr unclocked
      continue
    }
    set entry_index [offset_entry $offsets $name]
    if {$entry_index < 0} {
      lappend balanced [list $name $arrival]
    } else {
      lappend offset_sinks [list $name $arrival $entry_index]
      dict lappend matched $entry_index $name
    }
  }
  if {$unclocked} {
    result 0 "${clock}_unclocked $tag unclocked sinks $unclocked (limit 0), such as $unclocked_example"
  }
  if {![llength $balanced]} {
    result 0 "${clock}_skew $tag no balanced sinks"
    continue
  }

  # Skew and insertion over the balanced sinks
  set sorted [lsort -real -index 1 $balanced]
  lassign [lindex $sorted 0] earliest_pin earliest
  lassign [lindex $sorted end] latest_pin latest
  set mean [expr {[tcl::mathop::+ {*}[lmap item $balanced {lindex $item 1}]] / [llength $balanced]}]
  set skew [expr {$latest - $earliest}]
  result [expr {$skew <= $skew_limit}] [format "%s_skew %s %.1f ps (limit %.0f) over %d sinks, %s to %s" \
    $clock $tag $skew $skew_limit [llength $balanced] $earliest_pin $latest_pin]
  result [expr {$latest <= $insertion_limit}] [format "%s_insertion %s %.1f ps (limit %.0f) at %s, mean %.1f ps" \
    $clock $tag $latest $insertion_limit $latest_pin $mean]

  # Offsets against the mean of the balanced sinks, the worst sink of each entry
  set worst_offsets {}
  set port_sinks {}
  foreach item $offset_sinks {
    lassign $item name arrival entry_index
    set offset [expr {$arrival - $mean}]
    if {![dict exists $worst_offsets $entry_index] || abs($offset) > abs([lindex [dict get $worst_offsets $entry_index] 0])} {
      dict set worst_offsets $entry_index [list $offset $name]
    }
    if {[dict exists $port_registers [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      lappend port_sinks $name
    }
  }
  dict for {entry_index worst} $worst_offsets {
    lassign $worst offset name
    set entry [lindex $offsets $entry_index]
    result [expr {abs($offset) <= $offset_limit}] [format "%s_offset %s %+.1f ps (limit %.0f, planned %+.0f) at %s, worst of %s" \
      $clock $tag $offset $offset_limit [dict get $entry planned] $name [dict get $entry endpoint]]
  }
  result [expr {[llength $port_sinks] == 0}] [format "%s_offset_ports %s port registers among offset sinks %d (limit 0) %s" \
    $clock $tag [llength $port_sinks] [lrange $port_sinks 0 2]]

  # Slew at every pin of the tree, where the SDC limits clock paths
  set worst_slew 0.0
  set worst_pin $port
  foreach pin [concat [list [get_ports $port]] [dict get $tree tree_pins]] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {[dict exists $slew_limits $clock]} {
    set limit [dict get $slew_limits $clock]
    result [expr {$worst_slew <= $limit}] [format "%s_tree_slew %s %.1f ps (limit %.0f) at %s over %d pins" \
      $clock $tag $worst_slew $limit $worst_pin [llength [dict get $tree tree_pins]]]
  } else {
    result 0 [format "%s_tree_slew %s %.1f ps at %s, but the SDC sets no clock-path transition limit" \
      $clock $tag $worst_slew $worst_pin]
  }
}

# An entry that matches no sink is out of date
for {set index 0} {$index < [llength $offsets]} {incr index} {
  if {![dict exists $matched $index]} {
    result 0 "offset_endpoints $tag offset endpoint [dict get [lindex $offsets $index] endpoint] matches no clock sink"
  }
}

puts COMPLETE
exit [expr {$failures > 0}]

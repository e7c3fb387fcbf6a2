# Timing and clock reports shared by the clock-tree, route and ECO stages.

# Late clock arrival at the slow corner, in ps, at a pin given by its odb terminal
proc arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock reaches [sta::get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins of one clock, with the memories left out
proc register_arrivals {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    lappend times [arrival [sta::sta_to_db_pin $pin]]
  }
  return $times
}

proc report_clock_arrivals {} {
  sta::worst_slack_cmd max
  foreach clock [get_clocks *] {
    set times [register_arrivals $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "Clock %-9s registers %5d  insertion %5.1f to %5.1f ps  skew %5.1f ps  (slow corner, late)" \
      [get_name $clock] [llength $times] $low $high [expr {$high - $low}]]
  }
}

proc report_corner_slacks {} {
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    puts [format "Corner %-4s setup WNS %7.1f ps TNS %9.1f ps   hold WNS %7.1f ps TNS %9.1f ps" $name \
      [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {min(0.0, [sta::worst_slack_scene $scene min]) * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Port registers are held to the mean arrival of their clock, so their spread is reported apart.
proc report_port_registers {} {
  sta::worst_slack_cmd max
  set inputs [lmap input [all_inputs -no_clocks] {expr {[get_name $input] in {scan_en test_mode} ? [continue] : $input}}]
  foreach cell [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells] \
    [get_fanout -from $inputs -endpoints_only -only_cells]] {
    set port([get_full_name $cell]) 1
  }
  foreach clock [get_clocks *] {
    set mean [mean [register_arrivals $clock]]
    set worst 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![info exists port([get_full_name [get_cells -of_objects $pin]])]} continue
      set worst [expr {max($worst, abs([arrival [sta::sta_to_db_pin $pin]] - $mean))}]
    }
    puts [format "Clock %-9s port registers within %5.1f ps of the mean arrival" [get_name $clock] $worst]
  }
}

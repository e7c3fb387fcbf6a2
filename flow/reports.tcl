# Timing and clock reports shared by the clock-tree, route and ECO stages.

# Late clock arrival at the slow corner, in ps, at a pin given by its odb terminal
proc arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  # The property brings the arrivals up to date as far as the pin's level, so that the path read
  # below is current without a design-wide update after a change of the tree.
  get_property $pin arrival_max_rise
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
  foreach name [dict keys $::library_corners] {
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

# The detailed router's violation report: the number of violations and the nets that they name
proc route_violations {report_file} {
  set count 0
  set nets {}
  if {![file exists $report_file]} {
    return [list 0 {}]
  }
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:(\S+)} $sources] {
        if {[string match net:* $source]} continue
        lappend nets $source
      }
    }
  }
  close $report
  return [list $count [lsort -unique $nets]]
}

# Hold cells by the kind of endpoint that their chain of delay cells reaches: shift paths into a
# scan input, memory inputs, or data inputs of registers of each clock. The HB cells serve only
# hold repair, so they are the hold cells.
proc report_hold_classes {stage} {
  set block [ord::get_db_block]
  set classes {}
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set kinds {}
    set queue [list [[$inst getFirstOutput] getNet]]
    set visited 0
    while {[llength $queue] && $visited < 200} {
      set queue [lassign $queue net]
      incr visited
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        lappend kinds "output ports"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          lappend kinds "memory inputs"
        } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend kinds "scan shift (SI)"
          } else {
            set clocks [get_property [get_pins [$load getName]/CLK] clocks]
            lappend kinds "[regsub {\d+$} [get_name [lindex $clocks 0]] {}] registers"
          }
        } elseif {[string match ICG* [$master getName]]} {
          lappend kinds "clock gate enables"
        } else {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    set kinds [lsort -unique $kinds]
    dict incr classes [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : [llength $kinds] ? "several kinds" : "no endpoint"}]
  }
  dict for {kind count} $classes {
    puts [format "%s: hold cells %6d  %s" $stage $count $kind]
  }
}

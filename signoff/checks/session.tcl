set check_modes {
  func constraints/fiddlehead_bmp.func.sdc
  shift constraints/fiddlehead_bmp.shift.sdc
}
set check_corners {slow SS typ TT fast FF}

proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "$variable names $path, which cannot be read"
  }
  return $path
}

# LIBRARIES OF ONE CORNER

# A pin's arrival and slew properties are the worst over every corner of a session, so a session
# that measures a corner reads only that corner's libraries. flow/libraries.tcl stays the one list.
proc read_corner_libraries {corner} {
  rename ::read_liberty ::read_liberty_every_corner
  rename ::define_corners ::define_corners_unused
  proc ::define_corners {args} {}
  set ::library_corners [list $corner [dict get $::check_corners $corner]]
  proc ::read_liberty {option library_corner file} [list \
    if "\$library_corner eq {$corner}" {::read_liberty_every_corner $file}]
  uplevel #0 source flow/libraries.tcl
  rename ::read_liberty {}
  rename ::define_corners {}
  rename ::read_liberty_every_corner ::read_liberty
  rename ::define_corners_unused ::define_corners
}

# PARASITICS

# A routed database is extracted with the kit's rules, a placed one is estimated from placement.
proc database_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc load_parasitics {spef} {
  uplevel #0 source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[database_is_routed]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    return extracted
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

# CLOCK TREES

# Each clock port's tree is followed through every cell with a unate arc from its clock input to
# an output (buffers, inverters, gates). A clock pin of any other cell is a sink. The result is a
# dict with the sinks (pin and inversion) and the tree pins of each clock port.
proc clock_trees {} {
  set trees {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      if {[dict exists $trees $port]} continue
      set sinks {}
      set tree_pins {}
      set visited {}
      set port_net [[[ord::get_db_block] findBTerm $port] getNet]
      set queue [list [get_nets [$port_net getName]] 0]
      while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} continue
        dict set visited $net_name 1
        foreach pin [get_pins -quiet -of_objects $net] {
          if {[get_property $pin direction] ne "input"} continue
          lappend tree_pins $pin
          set outputs {}
          foreach edge [get_timing_edges -from $pin] {
            set sense [get_property $edge sense]
            set output [get_property $edge to_pin]
            if {$sense in {positive_unate negative_unate} && [get_property $output direction] eq "output"} {
              lappend outputs $output [expr {$inverted ^ ($sense eq "negative_unate")}]
            }
          }
          if {![llength $outputs]} {
            lappend sinks [list $pin $inverted]
            continue
          }
          foreach {output polarity} $outputs {
            lappend tree_pins $output
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && $next ne "NULL"} {
              lappend queue $next $polarity
            }
          }
        }
      }
      dict set trees $port [dict create clock [get_name $clock] sinks $sinks tree_pins [lsort -unique $tree_pins]]
    }
  }
  return $trees
}

# Insertion delay of a sink at this session's corner, from the edge of the clock port that
# reaches it as a rising edge.
proc sink_arrival {sink period} {
  lassign $sink pin inverted
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  if {$inverted} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  return $arrival
}

# OFFSET TABLE

# The clock tree stage writes the planned offsets as a tab-separated table under a header line.
# Each row names an endpoint (a clock pin, or a register group that stands for the clock pins of
# its registers), its planned offset in ps (negative is early) and whether the offset was made.
# Rows that were not made stay on the balanced tree.
set offset_columns {endpoint clock planned_ps made achieved_at_cts_ps serves served_slack_ps pays paid_slack_ps}

proc read_offsets {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne [join $::offset_columns \t]} {
    error "$path line 1: expected the header [join $::offset_columns]"
  }
  set entries {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $::offset_columns]} {
      error "$path line $number: expected [llength $::offset_columns] tab-separated fields, found [llength $fields]"
    }
    lassign $fields endpoint - planned made - serves - pays -
    if {![string is double -strict $planned]} {
      error "$path line $number: planned offset $planned is not a number"
    }
    if {$made ni {yes no}} {
      error "$path line $number: made is $made, not yes or no"
    }
    set endpoint [string map {\\ {}} $endpoint]
    lappend entries [dict create endpoint $endpoint pattern [endpoint_pattern $endpoint] planned $planned \
      made [expr {$made eq "yes"}] serves $serves pays $pays]
  }
  return $entries
}

# A register group also matches its registers, whose names add a bit index and the cell type
# that synthesis appends after a $.
proc endpoint_pattern {endpoint} {
  set quoted [regsub -all {[][\\.^$+?(){}|*]} $endpoint {\\&}]
  set register_suffix {(\[[0-9]+\])?(\$.*)?$}
  return "^$quoted$register_suffix"
}

# The first entry whose endpoint is this sink pin or its instance, or -1.
proc offset_entry {offsets pin_name} {
  set pin_name [string map {\\ {}} $pin_name]
  set instance [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set index 0
  foreach entry $offsets {
    set pattern [dict get $entry pattern]
    if {[regexp $pattern $pin_name] || [regexp $pattern $instance]} {
      return $index
    }
    incr index
  }
  return -1
}

# Arrivals of the offset record's sinks at the session's slowest corner: a dict with entry_sinks,
# each entry's index mapped to its sinks as {pin arrival port}, and means, each clock port mapped
# to the mean arrival of its balanced sinks. The sinks of an entry that was not made stay in the
# balanced mean. make check-offsets and the ECO's offset mend (flow/offset_mend.tcl) read the
# record through this one measure.
proc offset_sinks {offsets} {
  set entry_sinks {}
  set means {}
  dict for {port tree} [clock_trees] {
    set period [get_property [get_clocks [dict get $tree clock]] period]
    set sum 0.0
    set count 0
    foreach sink [dict get $tree sinks] {
      set arrival [sink_arrival $sink $period]
      if {$arrival eq ""} continue
      set entry_index [offset_entry $offsets [get_full_name [lindex $sink 0]]]
      if {$entry_index >= 0} {
        dict lappend entry_sinks $entry_index [list [lindex $sink 0] $arrival $port]
      }
      if {$entry_index < 0 || ![dict get [lindex $offsets $entry_index] made]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count} {
      dict set means $port [expr {$sum / $count}]
    }
  }
  return [dict create entry_sinks $entry_sinks means $means]
}

# HOLD BUFFERS AND CELL AREA

# Hold repair names its buffers hold<N>. The kit's hold buffers (HB*) count whatever their name.
# The spare groups' delay cells drive nothing and are not hold buffers.
proc is_hold_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  if {[string match HB* $master]} {
    return 1
  }
  return [expr {[regexp {^hold\d+$} [$inst getName]] && [regexp {^(BUF|HB|DLY)} $master]}]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard-cell area without macros and physical-only cells, and the hold buffers within it.
proc hold_buffer_area {} {
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_buffer $inst]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  return [list $hold_count $hold_area $cell_area]
}

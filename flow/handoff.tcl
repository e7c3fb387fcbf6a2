# HAND-OFF VIEWS

# The Liberty view of each corner and mode is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. HANDOFF_CORNER picks the corner, the
# only one loaded, and HANDOFF_MODE the SDC.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set view fiddlehead_bmp_${corner}_$mode
set library_corners [dict create $corner [dict get {slow SS fast FF} $corner]]
source flow/libraries.tcl
read_db $build/final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PARASITICS

# The functional session of each corner extracts and writes its SPEF, and the shift session reads
# it. extract_parasitics alone leaves the timer without wire parasitics, so the SPEF is read back.
set spef $handoff/fiddlehead_bmp_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS

# The views are timed from an SDC without set_driving_cell, since write_timing_model would
# otherwise count the port driver into every arc.
set sdc_file [open constraints/fiddlehead_bmp.$mode.sdc]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set driver_lines {}
set timing_sdc [open $handoff/${view}_no_driver.sdc w]
foreach line $sdc_lines {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    lappend driver_lines $line
  } else {
    puts $timing_sdc $line
  }
}
close $timing_sdc
set clock_tree_built 1
read_sdc $handoff/${view}_no_driver.sdc

# SDC FOR INTEGRATION

# write_sdc resolves the port budgets to their reference pins, so the file stands without the
# sign-off command's procs. The driving cells left out above are added with their ports by name.
if {$corner eq "slow"} {
  set integration_sdc $handoff/fiddlehead_bmp.$mode.sdc
  write_sdc -no_timestamp $integration_sdc
  set integration_file [open $integration_sdc a]
  rename set_driving_cell set_driving_cell_in_timer
  proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {get_full_name $port}]
    puts $::integration_file "set_driving_cell [lrange $args 0 end-1] \[get_ports {$ports}\]"
  }
  foreach line $driver_lines {
    uplevel #0 $line
  }
  rename set_driving_cell {}
  rename set_driving_cell_in_timer set_driving_cell
  close $integration_file
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave the
# gated registers untimed in the shift views. The shift model is therefore timed with test_mode
# free, so that every gate passes its clock as it does in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# INSERTION DELAY

# Clock arrival at every register clock pin, measured without derates as write_timing_model
# takes it, for the consistency check of the views. The spare flops (spare_g*) have their clock
# pins on their group's TIELO and are counted apart; one that a clock reaches counts as a register.
unset_timing_derate
set register_pins [all_registers -clock_pins]
set sink_clocks {}
set unclocked 0
set spare_flops 0
foreach pin $register_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] > 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  if {[llength $clocks] == 1} {
    dict lappend sink_clocks [get_name [lindex $clocks 0]] $pin
  } elseif {[string match spare_g* [get_full_name [get_cells -of_objects $pin]]]} {
    incr spare_flops
  } else {
    incr unclocked
  }
}
set latency_file [open $handoff/$view.latency w]
puts $latency_file "# insertion delay (ps) at register clock pins, $corner corner, $mode mode, no derate"
puts $latency_file "registers [llength $register_pins] spares $spare_flops unclocked $unclocked"

# A sink reached by one edge only counts for that edge, as in the model.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $sink_clocks $name]} continue
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set rise_early {}
  set rise_late {}
  set fall_early {}
  set fall_late {}
  foreach pin [dict get $sink_clocks $name] {
    set min_rise [get_property $pin arrival_min_rise]
    set max_rise [get_property $pin arrival_max_rise]
    set min_fall [get_property $pin arrival_min_fall]
    set max_fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $min_rise] && [string is double -strict $max_rise] && abs($max_rise) < 1e6} {
      lappend rise_early $min_rise
      lappend rise_late $max_rise
    }
    if {[string is double -strict $min_fall] && [string is double -strict $max_fall] && abs($max_fall) < 1e6} {
      lappend fall_early [expr {$min_fall - $fall_time}]
      lappend fall_late [expr {$max_fall - $fall_time}]
    }
  }
  if {![llength $rise_late] || ![llength $fall_late]} {
    error "clock $name reaches [llength $rise_late] sinks with a rising and [llength $fall_late] with a falling edge"
  }
  puts $latency_file [format "clock %s sinks %d rise_sinks %d fall_sinks %d min_rise %.3f min_fall %.3f max_rise %.3f max_fall %.3f" \
    $name [llength [dict get $sink_clocks $name]] [llength $rise_late] [llength $fall_late] \
    [tcl::mathfunc::min {*}$rise_early] [tcl::mathfunc::min {*}$fall_early] \
    [tcl::mathfunc::max {*}$rise_late] [tcl::mathfunc::max {*}$fall_late]]
}
close $latency_file

# TIMING MODEL

write_timing_model -library_name $view -cell_name fiddlehead_bmp $handoff/$view.lib

# VIEWS OF EVERY CORNER

# The slow functional session writes the views that do not depend on the corner or mode.
if {$corner eq "slow" && $mode eq "func"} {
  write_verilog $handoff/fiddlehead_bmp.v
  write_abstract_lef -bloat_occupied_layers $handoff/fiddlehead_bmp.lef
  file copy -force $build/final.gds $handoff/fiddlehead_bmp.gds
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_file [open $handoff/fiddlehead_bmp.die w]
  puts $die_file [format "die %.4f %.4f %.4f %.4f" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  close $die_file
}

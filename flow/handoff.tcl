# HAND-OFF VIEWS

# The Liberty view of each corner is written in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output. HANDOFF_CORNER picks the corner, the only
# one loaded.
set corner $::env(HANDOFF_CORNER)
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set library_corners [dict create $corner [dict get {slow SS fast FF} $corner]]
source flow/libraries.tcl
read_db $build/final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The views are timed from an SDC without set_driving_cell, since write_timing_model would
# otherwise count the port driver into every arc.
set sdc_lines [split [read [open constraints/fiddlehead_bmp.func.sdc]] "\n"]
set handoff_sdc [open $handoff/func_no_driver.sdc w]
foreach line $sdc_lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $handoff_sdc $line
  }
}
close $handoff_sdc
set clock_tree_built 1
read_sdc $handoff/func_no_driver.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_timing_model -library_name fiddlehead_bmp_$corner -cell_name fiddlehead_bmp $handoff/fiddlehead_bmp_$corner.lib

# Views that do not depend on the corner come from the slow session.
if {$corner eq "slow"} {
  write_spef $handoff/fiddlehead_bmp.spef
  write_verilog $handoff/fiddlehead_bmp.v
  write_abstract_lef -bloat_occupied_layers $handoff/fiddlehead_bmp.lef
  file copy -force constraints/fiddlehead_bmp.func.sdc $handoff/fiddlehead_bmp.func.sdc
  file copy -force constraints/fiddlehead_bmp.shift.sdc $handoff/fiddlehead_bmp.shift.sdc
  file copy -force $build/final.gds $handoff/fiddlehead_bmp.gds
}

# CLOCK SLEW AT ONE CORNER

# A pin's slew is the worst over the corners of a session, so each corner (SLEW_CORNER) reads the
# tree in a session of its own: SS and FF bound the SDC's clock-path limit, and TT is where
# signoff holds the register clock pins to 60 ps.
set_thread_count 8
set slew_corner $::env(SLEW_CORNER)
set library_corners [list $slew_corner [dict get {slow SS typ TT fast FF} $slew_corner]]
source flow/libraries.tcl
read_db $::env(SLEW_DATABASE)
set ::clock_tree_built 1
source constraints/fiddlehead_bmp.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SLEW_SPEF)]} {
  read_spef $::env(SLEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set sdc [open constraints/fiddlehead_bmp.func.sdc]
if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) } [read $sdc] -> tree_limit]} {
  error "the SDC sets no clock-path transition limit"
}
close $sdc

# Every input pin from the clock ports down through buffers and clock gates
set block [ord::get_db_block]
set pins {}
set queue {}
foreach clock [all_clocks] {
  lappend queue [[$block findBTerm [get_name [get_property $clock sources]]] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend pins $pin
    set cell [[sta::find_instance [$inst getName]] liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [get_property [sta::find_instance [$inst getName]] is_clock_gate])} continue
    if {[get_name $pin] ni {A CLK}} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} {
      lappend queue $output
    }
  }
}

# Clock pins of registers and memories, and the inputs of the tree's own buffers and gates
set sink_slews {}
set tree_slews {}
foreach pin $pins {
  set item [list [get_property $pin slew_max] [get_full_name $pin]]
  if {[get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] is_memory]} {
    lappend sink_slews $item
  } else {
    lappend tree_slews $item
  }
}
set corner_name [dict get {slow SS typ TT fast FF} $slew_corner]
foreach {kind slews limit} [list "clock pins" $sink_slews 55.0 "tree buffer and gate inputs" $tree_slews $tree_limit] {
  set slews [lsort -real -decreasing -index 0 $slews]
  set over [llength [lmap item $slews {expr {[lindex $item 0] > $limit ? 1 : [continue]}}]]
  puts [format "Clock slew at %s, %s: worst %.1f ps at %s, %d of %d over %.0f ps" \
    $corner_name $kind {*}[lindex $slews 0] $over [llength $slews] $limit]
  foreach item [lrange $slews 1 4] {
    puts [format "Clock slew at %s, %s: %6.1f ps %s" $corner_name $kind {*}$item]
  }
}

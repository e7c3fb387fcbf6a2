# Hold slack at given endpoints in one timing session, to set the ECO's sessions side by side with
# signoff's report (runs, R20). Not a stage of the flow.
#
#   CMP_ODB, CMP_SPEF     the database and its parasitics
#   CMP_CORNERS           the corners loaded, e.g. "fast" or "slow fast"; slack is read at the last
#   CMP_MODE              func or shift
#   CMP_ORDER             spef_first, as signoff and the ECO's views read, or sdc_first, as the
#                         ECO's session read up to R19 (with scan_en free, as it was)
#   CMP_ENDPOINTS         a file of endpoint pin names, one a line
#   CMP_LIBERTY           the folder for the sequential libraries' run-time copies (flow/libraries.tcl)
#   CMP_REPORT            the file written: endpoint <tab> slack_ps, and reference rows
set corners $::env(CMP_CORNERS)
set mode $::env(CMP_MODE)
set order $::env(CMP_ORDER)
if {$order ni {spef_first sdc_first} || $mode ni {func shift}} {
  error "CMP_ORDER must be spef_first or sdc_first and CMP_MODE func or shift"
}
set library_corners {}
foreach corner $corners {
  lappend library_corners $corner [dict get {slow SS typ TT fast FF} $corner]
}
# The ECO up to R19 read the kit's libraries as they are.
if {$order eq "spef_first"} {
  set library_icg_dir $::env(CMP_LIBERTY)
}
source flow/libraries.tcl
read_db $::env(CMP_ODB)

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(CMP_SPEF)
  }
}
proc read_mode {} {
  set ::clock_tree_built 1
  source constraints/fiddlehead_bmp.$::mode.sdc
  if {$::order eq "sdc_first"} {
    unset_case_analysis [get_ports scan_en]
  }
}
if {$order eq "sdc_first"} {
  read_mode
  read_parasitics
} else {
  read_parasitics
  read_mode
}

set out [open $::env(CMP_REPORT) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $out "ref\t$key"
}
set file [open $::env(CMP_ENDPOINTS)]
foreach name [split [string trim [read $file]] "\n"] {
  set pin [get_pins $name]
  set paths [find_timing_paths -to $pin -path_delay min -scenes [lindex $corners end] -group_path_count 1]
  if {![llength $paths]} {
    error "no hold path to $name"
  }
  set path [lindex $paths 0]
  puts $out "$name\t[format %.1f [get_property $path slack]]\t[get_full_name [get_property $path startpoint]]"
}
close $file
close $out

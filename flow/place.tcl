set_thread_count 8
source flow/libraries.tcl
read_db build/flow/scan.odb
set block [ord::get_db_block]

# CONSTRAINTS

# A constraint that matches nothing only warns in OpenSTA, so the warnings are collected and stop the run.
utl::teeStringBegin
read_sdc constraints/fiddlehead_bmp.func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $sdc_messages problem]} {
  error "constraints: $problem"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# MACROS

# Every macro is fixed inside the core, unturned, and clear of the other macros and their halos.
set core [$block getCoreArea]
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$macro getName] is not fixed"
  }
  if {[$macro getOrient] ni {R0 MY}} {
    error "macro [$macro getName] is turned to [$macro getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      error "macro [$macro getName] lies within the halo of [$other getName]"
    }
  }
}

# GLOBAL PLACEMENT

# The platform's list, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
remove_buffers
global_placement -timing_driven -density 0.55
write_db build/flow/global_place.odb

source flow/stitch.tcl

# Port buffers come after stitching, so that scan_out takes a buffer on its chain's last flop.
buffer_ports

# Every endpoint must be constrained once the chains are stitched.
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
if {[string trim $setup_messages] ne ""} {
  error "check_setup is not clean"
}

# SPARE CELLS

# The spare flops' clock pins are tied, so they come after check_setup, which would call them unclocked.
source flow/spares.tcl

# REPAIR AND DETAILED PLACEMENT

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Each supply must reach every macro and placed cell.
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS

# Setup is worst at the slow corner and hold at the fast one, so the worst of both corners is reported.
estimate_parasitics -placement
report_design_area
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1

write_db build/flow/place.odb

set picture_file build/flow/place.svg
source flow/picture.tcl

set_thread_count 8
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
source flow/libraries.tcl
read_db $build/cts.odb
set block [ord::get_db_block]

# The port budgets count from reference registers chosen on the clock tree as the SDC is read, so
# the tree's wires are estimated first. The SDC stays ahead of the global route, as in R19, so
# that the route itself sees the same constraints.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
source constraints/fiddlehead_bmp.func.sdc
unset_case_analysis [get_ports scan_en]
source flow/reports.tcl

# The platform's list and the cells without a scan twin, which each session must set again
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# GLOBAL ROUTE

# Signals use M2 to M7 and clocks M4 to M7. M8 and M9 carry the power mesh only.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 loses most of its tracks to the cell pins and the rails, and M3 to the pin access above them,
# so the lower layers give up more capacity than the upper ones.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# The route must be free of overflow before detailed routing. The router's own table gives it,
# on its Total line.
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -allow_congestion -verbose
set route_report [utl::teeStringEnd]
set overflow ""
foreach line [split $route_report "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  error "no overflow figure in the global route report"
}
puts "Route: global route overflow $overflow"

estimate_parasitics -global_routing
puts "Route: timing at global route"
report_corner_slacks
if {$overflow > 0} {
  write_db $build/route_congested.odb
  error "global route overflow $overflow, see $build/route_congestion.rpt"
}

# REPAIR AT GLOBAL ROUTE

# Wire parasitics from the global route replace the placement estimate, so slew, setup and hold
# are repaired once more and the changed nets are routed again. The margins cover the step from
# global-route wires to extracted ones measured on the first routed database: about 15 ps of
# setup on the register-file read, hold 7 ps worse at the 1st percentile of the endpoints near
# zero, and slew 16% higher on the worst net (fanout 112, 282 ps at global route, 327 ps extracted).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100
# Only hold repair may use the HB delay cells, which the platform's list bars: the design and
# setup repairs would take them for plain buffers.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_incremental.rpt
estimate_parasitics -global_routing
puts "Route: timing after repair at global route"
report_corner_slacks

# ASAP7 has no antenna rules and no diode cell, so this finds nothing to repair, but it stays in
# the flow.
repair_antennas

# DETAILED ROUTE

write_db $build/route_global.odb

# Detailed routing is most of the stage and the one step that gains from more threads: at 8 it
# took 1 h 29 min of the stage's 2 h 7 min on a 15-core machine (R37). It runs on 14, a fixed
# count, so that the route repeats exactly.
set_thread_count 14
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log \
  -drc_report_iter_step 10 -verbose 1
write_db $build/route_detail.odb

# FILL

# Each threshold flavor has its own implant, so every flavor's fillers are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKS

set violations [lindex [route_violations $build/route_drc.rpt] 0]
puts "Route: $violations detailed route violations"
report_hold_classes Route
check_antennas

write_db $build/route.odb

# Timing on extracted wires, after the database is written, since extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
puts "Route: timing on extracted parasitics"
report_corner_slacks
report_clock_arrivals
report_port_registers

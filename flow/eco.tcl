set_thread_count 8
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
# Sign-off judges hold at TT as well as FF, so the repair session loads all three corners.
set library_corners {slow SS typ TT fast FF}
source flow/libraries.tcl
read_db $build/route.odb
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/reports.tcl
source flow/keep_places.tcl
source flow/clock_tree_slew.tcl
source signoff/checks/session.tcl
source flow/offset_mend.tcl
# The offset record that the tree stage wrote, which each round judges on its extracted parasitics
set offsets [read_offsets [required_file ECO_OFFSETS]]

# The platform's list and the cells without a scan twin, which each session must set again
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ECO_REPAIR=0 passes the routed database on unchanged, for a run that goes without the ECO.
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  puts "ECO: skipped (ECO_REPAIR=0), the routed database goes on unchanged"
  file copy -force $build/route.odb $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
  exit
}

# ECO_TREE=0 leaves the clock tree as it is: no clock-slew buffer and no offset leaf, whose new
# clock nets the repair session would time without their wires. The last round runs so, since no
# round after it would repair what such a change leaves: in R40's third try the second round's
# offset leaf on clknet_5_16__leaf_core_clk_regs made the first round's leaf there 5.5 ps later,
# and hold stayed at -10.3 ps at FF after it.
set tree_mends [expr {![info exists ::env(ECO_TREE)] || $::env(ECO_TREE) ne "0"}]

# The hold margin of the repair, in ps, which the input ports' repair below keeps too.
set hold_margin 5.0

# EXTRACTION AND VIEWS

# A routed database is extracted in a session of its own, so that this one writes its wires unchanged.
proc extract {odb name} {
  global build
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$build/$name.spef \
    openroad -no_splash -no_init -exit flow/extract.tcl >$build/$name.log 2>@ stderr
}

# The six views that sign-off judges, func and shift at SS, TT and FF, each in a session of its own
# with one corner, its parasitics read before the mode's SDC (flow/timing_view.tcl). Up to R19 the
# ECO timed one session with the func SDC read before the parasitics, so the port budgets counted
# from reference registers chosen on the tree without wires: at FF on R19's database that put
# scan_in[7] at -15.2 ps in such a view, and the two-corner session reported it met, against -5.9 ps
# in sign-off (runs, R20). The views run side by side, one thread each.
set view_list {}
foreach mode {func shift} {
  foreach corner {slow typ fast} {
    lappend view_list $mode $corner
  }
}
proc start_views {odb spef name} {
  global build view_list
  set channels {}
  foreach {mode corner} $view_list {
    set report $build/${name}_${mode}_$corner.tsv
    file delete -force $report
    lappend channels [open "|env VIEW_ODB=$odb VIEW_SPEF=$spef VIEW_CORNER=$corner VIEW_MODE=$mode \
      VIEW_LIBERTY=$build/liberty VIEW_REPORT=$report VIEW_THREADS=1 openroad -no_splash -no_init -exit flow/timing_view.tcl \
      >& $build/${name}_${mode}_$corner.log" w]
  }
  return $channels
}
# Waits for the views and returns their rows; a view that failed or wrote no summary stops the ECO.
proc finish_views {channels name} {
  global build view_list
  foreach channel $channels {
    close $channel
  }
  set rows {}
  foreach {mode corner} $view_list {
    set file [open $build/${name}_${mode}_$corner.tsv]
    set found 0
    foreach line [split [string trim [read $file] "\n"] "\n"] {
      set fields [split $line \t]
      lappend rows $fields
      if {[lindex $fields 0] eq "worst"} {
        incr found
      }
    }
    close $file
    if {$found != 1} {
      error "view $mode $corner of $name wrote $found summary rows"
    }
  }
  set table [open $build/$name.tsv w]
  foreach fields $rows {
    puts $table [join $fields \t]
  }
  close $table
  puts "ECO: views of $name (worst setup and hold in ps, pins over their slew limit)"
  foreach fields $rows {
    if {[lindex $fields 0] eq "worst"} {
      lassign $fields - mode corner setup hold slew
      puts [format "ECO:   %-5s %-4s setup %7.1f  hold %7.1f  slew misses %d" $mode $corner $setup $hold $slew]
    }
  }
  return $rows
}

# The worst of the views: {setup hold slew_misses}
proc view_worst {rows} {
  set setup 1e9
  set hold 1e9
  set slew 0
  foreach fields $rows {
    if {[lindex $fields 0] ne "worst"} continue
    set setup [expr {min($setup, [lindex $fields 3])}]
    set hold [expr {min($hold, [lindex $fields 4])}]
    set slew [expr {max($slew, [lindex $fields 5])}]
  }
  return [list $setup $hold $slew]
}

# Input ports whose worst hold slack into their first register, in any view, is under the margin:
# {port slack}
proc ports_under {rows margin} {
  set worst {}
  foreach fields $rows {
    if {[lindex $fields 0] ne "port"} continue
    lassign $fields - mode corner slack port
    if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
      dict set worst $port $slack
    }
  }
  return [dict filter $worst script {port slack} {expr {$slack < $margin}}]
}

# The repair session reads the same parasitics for each corner before the SDC, so that its port
# budgets count from registers chosen on the extracted tree, as in the views.
proc read_parasitics {spef} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $spef
  }
}
proc read_constraints {} {
  set ::clock_tree_built 1
  source constraints/fiddlehead_bmp.func.sdc
  # The scan enable is timed free, so that shift paths are repaired in the same session.
  unset_case_analysis [get_ports scan_en]
}

# The clock gates' test enable and the scan enable are timed free, so that their slew counts.
proc count_slew_misses {} {
  unset_case_analysis [get_ports test_mode]
  set misses [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports test_mode]
  return $misses
}

extract $build/route.odb eco_before
set channels [start_views $build/route.odb $build/eco_before.spef eco_before]
read_parasitics $build/eco_before.spef
read_constraints
puts "ECO: timing of the repair session before the ECO"
report_corner_slacks
set slew_misses [count_slew_misses]
puts "ECO: $slew_misses pins over their slew limit with test_mode free"

# The clock tree's pins within clock_slew_margin ps of the SDC's clock-path limit at any corner, on
# the extracted parasitics (flow/clock_tree_slew.tcl); the tree and route stages time the tree's
# wires by estimate, and on R38's routed database one level net of the gate tree was at 101.0 ps.
set clock_slew_margin 5.0
set clock_slew_limit [clock_path_limit constraints/fiddlehead_bmp.func.sdc]
set slow_clock_pins [clock_pins_over [clock_tree_pins] [expr {$clock_slew_limit - $clock_slew_margin}]]
puts [format "ECO: %d clock tree pins within %.0f ps of the clock-path limit of %.0f ps" \
  [llength $slow_clock_pins] $clock_slew_margin $clock_slew_limit]
foreach item $slow_clock_pins {
  puts [format "ECO:   %6.1f ps at %s" [lindex $item 0] [get_full_name [lindex $item 1]]]
}

# Entries of the offset record more than offset_mend_limit ps off their plan (flow/offset_mend.tcl)
set offset_misses [offset_misses $offsets $offset_mend_limit]
report_offset_misses $offset_misses $offset_mend_limit "before the ECO"

set before_rows [finish_views $channels eco_before]
lassign [view_worst $before_rows] setup_slack hold_slack view_slew_misses
set short_ports [ports_under $before_rows $hold_margin]
puts "ECO: [dict size $short_ports] input ports under the hold margin of $hold_margin ps in some view"

if {!$tree_mends} {
  puts "ECO: this round leaves the clock tree as it is (ECO_TREE=0)"
  set slow_clock_pins {}
  set offset_misses {}
}
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $view_slew_misses == 0
    && ![dict size $short_ports] && ![llength $slow_clock_pins] && ![llength $offset_misses]} {
  puts "ECO: nothing to repair"
  file copy -force $build/route.odb $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
  exit
}

# EDITS

# Cells as routed, so that the nets of new, moved and resized cells can be found afterwards
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
# The incremental global route leaves the repair with its own estimates of the wires, under which
# R26's routed database met setup while its extracted parasitics missed it by 23.9 ps at SS
# (repair_timing found no violation). The extracted parasitics are read again, so that the repair
# sees what the views see; a repair session with them and without the incremental route stopped
# on signal 11 in repair_timing.
read_parasitics $build/eco_before.spef

# CLOCK TREE SLEW

# The tree's pins near the limit get a buffer of their own halfway along their wire
# (flow/clock_tree_slew.tcl), ahead of the repairs below, which time the changed tree. A stronger
# driver would keep the wires, but a master swap here leaves the estimator's invalid nets behind,
# which stops the next command of the resizer with EST-0104 (seen on a plain tree built on the
# placed database).
set clock_slew_buffers [mend_clock_slew $slow_clock_pins]
puts "ECO: $clock_slew_buffers clock buffers added for the pins near the clock-path limit"

# OFFSET RECORD

# Late registers of an entry that was not made move to leaves of their own (flow/offset_mend.tcl),
# ahead of the repairs, which time the changed tree. The nets that they leave are routed again.
lassign [mend_offset_misses $offset_misses] offset_leaves offset_left_nets
puts "ECO: $offset_leaves clock leaves added for the offset record"

# The test_mode net runs from its port to every clock gate's SE pin. Under case analysis the
# earlier stages' repair skips it, so it is freed for the design repair here.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

# The margins stand for the wires of the repaired nets, which are estimated until routed. On the
# routed database a rebuffered net can stop the resizer (RSZ-0074 in R17, a global route that
# reached 1 of its 25 pins), so the setup repair only resizes cells and swaps their threshold
# flavour, which serves misses of a few ps. If even that stops, the hold repair goes on and
# signoff judges the setup.
if {[catch {repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose} message]} {
  puts "ECO: setup repair stopped: $message"
}
# Only hold repair may use the HB delay cells, which the platform's list bars: the design and
# setup repairs would take them for plain buffers.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# INPUT PORTS UNDER THE HOLD MARGIN

# An input's budget counts from its clock's reference register, near the mean arrival; a first
# register on a later branch of the tree sees the port's data that much earlier (scan_in[7] in
# R19: 20.8 ps). Each input port under the hold margin in some view gets delay cells on its own
# side, between the port and its loads and placed at the port, so that no clock arrival moves and
# the chains keep their order (plan, Hold at the input ports). The cells are added until this
# session's slack from the port has risen by the margin less the port's worst slack in the views:
# the session's reference registers can differ from each view's by a few ps, but the rise is the
# cells' own. The new nets are timed without wires until routed, so the rise is the smaller one.
proc port_slack {port side} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path from input port $port"
  }
  return [get_property [lindex $paths 0] slack]
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_cells 0
dict for {port slack} $short_ports {
  set need [expr {$hold_margin - $slack}]
  set start [port_slack $port min]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "input port $port is not in the database"
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
  set cells 0
  while {[port_slack $port min] - $start < $need} {
    if {$cells == 8} {
      puts "ECO: $port stays short after 8 delay cells"
      break
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    incr port_cells
    incr cells
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
      -buffer_name port_hold_$port_cells -net_name port_hold_net_$port_cells
  }
  puts [format "ECO: input %-16s hold %6.1f ps in the views, %d delay cells at the port, %5.1f ps more hold and setup %6.1f ps here" \
    $port $slack $cells [expr {[port_slack $port min] - $start}] [port_slack $port max]]
}
puts "ECO: $port_cells delay cells at [dict size $short_ports] input ports"

repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move in legalisation, and with ECO_KEEP_PLACES=1 (an ECO on a released
# database, whose [frozen] table keeps every start cell's place) only new cells (flow/keep_places.tcl).
set start_masters {}
foreach name [array names before] {
  dict set start_masters $name [lindex $before($name) 1]
}
set keep [expr {[info exists ::env(ECO_KEEP_PLACES)] && $::env(ECO_KEEP_PLACES) eq "1"}]
lassign [keep_start_places $start_masters $keep] widened restored
if {$keep} {
  puts "ECO: $widened start cells made wider, $restored of them given their old master back"
}
report_hold_classes ECO

# Nets whose pins were added, moved or changed lose their wires and are routed again.
set touched {}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr new_cells
  } elseif {$before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net $offset_left_nets {
  dict set touched [$net getName] $net
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $new_cells new cells, $changed_cells moved or resized, $rerouted nets unrouted for rerouting"

global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

write_db $build/eco_placed.odb

# DETAILED ROUTE AND FILL

# Each round routes the placed ECO database in a session of its own (flow/eco_route.tcl), since
# the router keeps the markers of a route that stopped and reports them again in the same
# session: on R10's database 13 such stale shorts outlived every later round. The nets that
# earlier rounds named lose their wires first: the net of a pin without an access point
# (DRT-1231, seen on a pin of an untouched net), and both nets of a violation.
set unroute {}
set violations "no route"
for {set round 1} {$round <= 3} {incr round} {
  file delete -force $build/eco_routed.odb $build/eco_drc.rpt
  set names_file [open $build/eco_route_nets.txt w]
  puts $names_file [join $unroute "\n"]
  close $names_file
  set failed [catch {exec env ECO_ROUTE_IN=$build/eco_placed.odb ECO_ROUTE_OUT=$build/eco_routed.odb \
    ECO_ROUTE_NETS=$build/eco_route_nets.txt ECO_ROUTE_REPORT=$build/eco_drc.rpt \
    openroad -no_splash -no_init -exit flow/eco_route.tcl >$build/eco_route_$round.log 2>@1}]
  set log_file [open $build/eco_route_$round.log]
  set route_log [read $log_file]
  close $log_file
  if {$failed || ![file exists $build/eco_routed.odb]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![llength $pins]} {
      puts "ECO: route round $round stopped, see $build/eco_route_$round.log"
      set violations "a stopped route and"
      break
    }
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "ECO route stopped on $pin, which names no instance"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL"} {
        error "ECO route stopped on $pin, which is on no net"
      }
      lappend unroute [$net getName]
      puts "ECO: round $round stopped at $pin; net [$net getName] is unrouted in the next round"
    }
    set violations "a stopped route and"
    continue
  }
  lassign [route_violations $build/eco_drc.rpt] violations named
  puts "ECO: round $round left $violations detailed route violations on [llength $named] nets"
  if {!$violations} break
  set unroute [lsort -unique [concat $unroute $named]]
}

# A database with route violations never goes on. The ECO is then given up, and the routed
# database goes on unchanged with the misses that it had, for signoff to report.
if {$violations ne "0"} {
  if {[file exists $build/eco_routed.odb]} {
    file rename -force $build/eco_routed.odb $build/eco_violations.odb
  }
  puts "ECO: given up, the route left $violations violations (see $build/eco_drc.rpt and eco_violations.odb);"
  puts "ECO: the routed database goes on unchanged"
  file copy -force $build/route.odb $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
  exit
}
file rename -force $build/eco_routed.odb $build/eco.odb

# REPORTS

extract $build/eco.odb eco_after
set channels [start_views $build/eco.odb $build/eco_after.spef eco_after]
read_parasitics $build/eco_after.spef
puts "ECO: timing of the repair session after the ECO"
report_corner_slacks
puts "ECO: [count_slew_misses] pins over their slew limit with test_mode free"
set slow_clock_pins [clock_pins_over [clock_tree_pins] [expr {$clock_slew_limit - $clock_slew_margin}]]
puts [format "ECO: %d clock tree pins within %.0f ps of the clock-path limit of %.0f ps after the ECO" \
  [llength $slow_clock_pins] $clock_slew_margin $clock_slew_limit]
foreach item $slow_clock_pins {
  puts [format "ECO:   %6.1f ps at %s" [lindex $item 0] [get_full_name [lindex $item 1]]]
}
report_offset_misses [offset_misses $offsets $offset_mend_limit] $offset_mend_limit "after the ECO"
report_clock_arrivals
report_port_registers
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
set after_rows [finish_views $channels eco_after]
lassign [view_worst $after_rows] setup_slack hold_slack view_slew_misses
puts [format "ECO: after the ECO, worst of the views: setup %.1f ps, hold %.1f ps, %d slew misses" $setup_slack $hold_slack $view_slew_misses]
dict for {port slack} [ports_under $after_rows $hold_margin] {
  puts [format "ECO: input %-16s hold %6.1f ps in the views after the ECO, under the margin" $port $slack]
}

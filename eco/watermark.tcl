set_thread_count 8
set base $::env(FLOW_BUILD)
set build $::env(ECO_BUILD)
file mkdir $build
source flow/libraries.tcl
source flow/keep_places.tcl
read_db $base/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
package require json

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# PATCH NETLIST

# The watermark logic is mapped by Yosys on plain copies of the slow Liberty files, since ABC reads
# no compressed file.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty $build/patch_liberty
file mkdir $liberty
foreach {name path} [list \
    AO_RVT $library_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    OA_RVT $library_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    SIMPLE_RVT $library_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    INVBUF_RVT $library_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz] {
  exec gzip -dc $path > $liberty/$name.lib
}
file copy -force $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $liberty/SEQ_LVT.lib
exec env PATCH_LIBERTY=$liberty PATCH_JSON=$build/watermark_logic.json PATCH_VERILOG=$build/watermark_logic.v \
  yosys -c eco/watermark_logic.tcl > $build/watermark_logic.log 2>@ stderr

set file [open $build/watermark_logic.json]
set netlist [json::json2dict [read $file]]
close $file
set module [dict get $netlist modules watermark_logic]
set patch_cells [dict get $module cells]
puts "Watermark: the patch has [dict size $patch_cells] cells"

# TAPS
# Each input bit of the patch is an existing net of the database, found by its driver's name.
proc plain {name} {
  return [string map {\\ {}} $name]
}
# Synthesis names a register's flop after its wire and the generic cell (fill[0]$_SDFF_PP0_).
set instances {}
set registers {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set instances $name $inst
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> wire]} {
    dict lappend registers $wire $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "register $name is not one flop of the database"
  }
  return [dict get $registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return $net
}
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The member_stage registers whose next state changes, bits 6:0 and 22:16 of each member
set stage_flops {}
for {set member 0} {$member < 4} {incr member} {
  foreach bit {0 1 2 3 4 5 6 16 17 18 19 20 21 22} {
    lappend stage_flops [register "registers.member_stage\[[expr {$member * 32 + $bit}]\]"]
  }
}
set sum_x 0
set sum_y 0
foreach flop $stage_flops {
  lassign [location $flop] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre [list [expr {$sum_x / [llength $stage_flops]}] [expr {$sum_y / [llength $stage_flops]}]]

# The core reset is taken from the tree of buffers and inverters below its synchronizer (QN is the
# inverted reset), on the net of its own polarity whose driver lies nearest the register file.
set reset_tree {}
set queue [list [pin_net [register core_reset.stage2] QN] 1]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  dict set reset_tree [$net getName] $inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend queue [pin_net [$iterm getInst] Y] $inverted
    } elseif {[regexp {^INV} $master]} {
      lappend queue [pin_net [$iterm getInst] Y] [expr {!$inverted}]
    }
  }
}
set reset ""
set best_distance 1e18
dict for {name inverted} $reset_tree {
  if {$inverted} continue
  set net [$block findNet $name]
  lassign [location [[$net getFirstOutput] getInst]] x y
  set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
  if {$distance < $best_distance} {
    set reset $net
    set best_distance $distance
  }
}
if {$reset eq ""} {
  error "the core reset tree has no net of the reset's own polarity"
}
set taps {}
dict set taps rst [list $reset]

# The read stage's clock gate is enabled by access or reset, a NAND2 of not access and not reset.
# Its input that is not on the reset tree is not access.
set enable_driver [[[pin_net [dict get $instances registers.stage_gate.gate] ENA] getFirstOutput] getInst]
if {![string match NAND2* [[$enable_driver getMaster] getName]]} {
  error "the read stage gate's enable comes from [[$enable_driver getMaster] getName], not a NAND2"
}
set access_n {}
foreach pin {A B} {
  set net [pin_net $enable_driver $pin]
  if {[dict exists $reset_tree [$net getName]]} {
    if {![dict get $reset_tree [$net getName]]} {
      error "the read stage gate's enable takes the reset, not its inverse"
    }
  } else {
    lappend access_n $net
  }
}
if {[llength $access_n] != 1} {
  error "the read stage gate's enable has [llength $access_n] inputs off the reset tree"
}
dict set taps access_n $access_n
dict set taps access_we_n [list [pin_net [register registers.access_we] QN]]
set bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend bits [pin_net [register "registers.access_addr\[$bit\]"] QN]
}
dict set taps access_addr_n $bits
set fill_bits {}
set state_bits {}
for {set member 0} {$member < 4} {incr member} {
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend fill_bits [pin_net [register "lane\[$member\].source.fifo.fill\[$bit\]"] QN]
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    lappend state_bits [pin_net [register "lane\[$member\].source.fifo.state\[$bit\]"] QN]
  }
}
dict set taps fill_n $fill_bits
dict set taps state_n $state_bits
dict set taps stage_next_old [lmap flop $stage_flops {pin_net $flop D}]

# NETS
# Bits of the patch's input ports are the tapped nets, and every other bit gets a new net. A
# stage_next bit is connected to its member_stage D pin in place of the old net.
set bit_net {}
set clock_bit ""
dict for {port info} [dict get $module ports] {
  set port_bits [dict get $info bits]
  if {$port eq "clk"} {
    set clock_bit [lindex $port_bits 0]
    continue
  }
  if {[dict get $info direction] ne "input"} continue
  set nets [dict get $taps $port]
  if {[llength $nets] != [llength $port_bits]} {
    error "patch port $port has [llength $port_bits] bits and [llength $nets] taps"
  }
  foreach bit $port_bits net $nets {
    dict set bit_net $bit $net
  }
}
set new_nets 0
proc net_of {bit} {
  global bit_net block new_nets
  if {$bit in {0 1 x z}} {
    error "the patch has a constant bit"
  }
  if {![dict exists $bit_net $bit]} {
    dict set bit_net $bit [odb::dbNet_create $block watermark_net_$bit]
    incr new_nets
  }
  return [dict get $bit_net $bit]
}

# CELLS
# The flops take the names that synthesis of the patched RTL gives its registers.
set file [open $build/synth.v]
set synthesized {}
foreach {name wire} [regexp -all -inline {\\(registers\.lane\[\d\]\.watermark_\w+\[\d+\])\$\S+} [read $file]] {
  dict set synthesized $wire [string range $name 1 end]
}
close $file
puts "Watermark: [dict size $synthesized] watermark registers in the synthesized netlist"

# Fill is taken out, and the router starts to record the changes before the first edit.
remove_fillers
global_route -start_incremental

# Flops take the names that synthesis gives the RTL's registers, with the scan twin of their cell.
# Other cells are named watermark_N.
set new_cells {}
set new_flops {}
set index 0
dict for {name cell} $patch_cells {
  set type [dict get $cell type]
  if {[string match DFFHQN* $type]} {
    regsub {^DFFHQN} $type SDFH master_name
    regsub {\$.*$} $name {} wire
    if {![dict exists $synthesized "registers.$wire"]} {
      error "register registers.$wire is not in the synthesized netlist"
    }
    set inst_name [string map {[ \\[ ] \\]} [dict get $synthesized "registers.$wire"]]
  } else {
    set master_name $type
    set inst_name watermark_[incr index]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cell $master_name of patch cell $name is not in the database"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name could not be created"
  }
  lappend new_cells $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {$bit eq $clock_bit} continue
    [$inst findITerm $pin] connect [net_of $bit]
  }
  if {[string match DFFHQN* $type]} {
    lappend new_flops $inst
  }
}
foreach flop $stage_flops bit [dict get $module ports stage_next bits] {
  set iterm [$flop findITerm D]
  $iterm disconnect
  $iterm connect [net_of $bit]
}
puts "Watermark: [llength $new_cells] cells, [llength $new_flops] of them flops, and $new_nets new nets"

# PLACEMENT
# Each new cell starts at the register file's read stage. Six passes move each one to the mean of
# the cells it connects: the driver of a tapped net, and every other cell on a new net. Detailed
# placement then legalizes them with every cell of the start database locked.

set tapped {}
dict for {bit net} $bit_net {
  if {![string match watermark_net_* [$net getName]]} {
    dict set tapped [$net getName] 1
  }
}
foreach inst $new_cells {
  set place([$inst getName]) $centre
}
# The read cells stay beside the member_stage register that they feed, since the old next state
# arrives late in the cycle.
set anchored {}
foreach flop $stage_flops {
  set driver [[[pin_net $flop D] getFirstOutput] getInst]
  dict set anchored [$driver getName] 1
  set place([$driver getName]) [location $flop]
}
proc position {inst} {
  global place
  if {[info exists place([$inst getName])]} {
    return $place([$inst getName])
  }
  return [location $inst]
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[dict exists $tapped [$net getName]] && [$iterm isInputSignal]} {
        lappend points [location [[$net getFirstOutput] getInst]]
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend points [position [$other getInst]]
        }
      }
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set place([$inst getName]) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign $place([$inst getName]) x y
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

keep_start_places $start_cells 1
set moved 0
foreach inst $new_cells {
  lassign $place([$inst getName]) x y
  lassign [$inst getLocation] legal_x legal_y
  set moved [expr {max($moved, abs($legal_x - $x) + abs($legal_y - $y))}]
}
puts [format "Watermark: new cells legalized at most %.1f um from their mean locations" [expr {double($moved) / $dbu}]]

# CLOCK
# Each new flop hangs on the nearest leaf of the ungated core_clk register tree, at most four new
# flops on one leaf. Leaves are the clock nets of core_clk chain flops that a buffer drives.
set chain_file [open $base/cts_scan_chains.txt]
set headers {}
set chains {}
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain } $line]} {
    lappend headers $line
    lappend chains {}
  } elseif {[string trim $line] ne ""} {
    lset chains end [concat [lindex $chains end] [list [string trim $line]]]
  }
}
close $chain_file

set gated {}
proc behind_gate {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      error "clock net [$net getName] is driven by $master"
    }
    set net [pin_net $driver A]
  }
  return 0
}
set leaves {}
foreach header $headers flops $chains {
  if {![regexp {clock core_clk } $header]} continue
  foreach name $flops {
    set net [pin_net [dict get $instances [plain $name]] CLK]
    if {[dict exists $leaves [$net getName]] || [dict exists $gated [$net getName]]} continue
    set driver [[$net getFirstOutput] getInst]
    if {[behind_gate $net]} {
      dict set gated [$net getName] 1
    } else {
      dict set leaves [$net getName] [list $net [location $driver]]
    }
  }
}
puts "Watermark: [dict size $leaves] ungated and [dict size $gated] gated core_clk leaves"
set taken {}
set leaf_sinks {}
foreach flop $new_flops {
  lassign [location $flop] x y
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign $leaf net point
    if {[dict exists $taken $name] && [dict get $taken $name] >= 4} continue
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no core_clk leaf left for [$flop getName]"
  }
  dict incr taken $best
  [$flop findITerm CLK] connect [lindex [dict get $leaves $best] 0]
  lappend leaf_sinks $best_distance
}
puts [format "Watermark: %d flops on %d leaves, at most %.1f um from the leaf buffer" \
  [llength $new_flops] [dict size $taken] [expr {[tcl::mathfunc::max {*}$leaf_sinks] / double($dbu)}]]

# SCAN
# Each new flop goes into the core_clk chain of its nearest core_clk flop, just ahead of it: the new
# flop's SI takes the net on that flop's SI, and that flop's SI takes the new flop's QN. The first
# flop of a chain is never chosen, so the chain's scan input keeps its first flop. SE follows the
# chosen flop's.
set candidates {}
foreach header $headers flops $chains {
  if {![regexp {clock core_clk } $header]} continue
  foreach name [lrange $flops 1 end] {
    set inst [dict get $instances [plain $name]]
    lappend candidates [list $name $inst {*}[location $inst]]
  }
}
set ahead {}
foreach flop $new_flops {
  lassign [location $flop] x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign $candidate name - candidate_x candidate_y
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend ahead $best $flop
}
dict for {name flops} $ahead {
  set follower [dict get $instances [plain $name]]
  set scan_in [pin_net $follower SI]
  foreach flop $flops {
    [$flop findITerm SE] connect [pin_net $follower SE]
    [$flop findITerm SI] connect $scan_in
    set scan_in [pin_net $flop QN]
  }
  set iterm [$follower findITerm SI]
  $iterm disconnect
  $iterm connect $scan_in
}

# The chain listing of the ECO database, which the scan shift check reads
set listing [open $build/cts_scan_chains.txt w]
set lengths {}
foreach header $headers flops $chains {
  set names {}
  foreach name $flops {
    if {[dict exists $ahead $name]} {
      foreach flop [dict get $ahead $name] {
        lappend names [$flop getName]
      }
    }
    lappend names $name
  }
  regsub {length \d+} $header "length [llength $names]" header
  puts $listing $header
  foreach name $names {
    puts $listing "  $name"
  }
  lappend lengths [llength $names]
}
close $listing
puts "Watermark: chain lengths [join $lengths { }]"

# REPAIR
# The patch's decode nets reach all four members and its watermark outputs run from each member's
# band to the read stage, so the patch is repaired here for slew, capacitance and setup, with the
# wires estimated from placement. The setup margin is 50 ps, since on R21's database the patch's
# worst path read +21.3 ps so estimated and -27.8 ps routed. Start cells keep their places
# (flow/keep_places.tcl).
set ::clock_tree_built 1
source constraints/fiddlehead_bmp.func.sdc

# Only the patch's paths are repaired here: every other endpoint is set false in this session, since
# the estimate from placement would show misses on routed paths that meet. The timing ECO then judges
# every path on the routed database.
set patch_endpoints {}
foreach flop [concat $new_flops $stage_flops] {
  dict set patch_endpoints [plain "[$flop getName]/D"] 1
}
set other_endpoints {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $patch_endpoints [plain [get_full_name $pin]]]} {
    lappend other_endpoints $pin
  }
}
set_false_path -to $other_endpoints
set_false_path -to [all_outputs]
set timed [expr {[llength [all_registers -data_pins]] - [llength $other_endpoints]}]
if {$timed != [dict size $patch_endpoints]} {
  error "$timed of the patch's [dict size $patch_endpoints] endpoints found among the registers' data pins"
}
puts "Watermark: $timed patch endpoints timed, [llength $other_endpoints] others set false here"

estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design -verbose
repair_timing -setup -setup_margin 50 -skip_buffer_removal -verbose
lassign [keep_start_places $start_cells 1] widened restored
puts "Watermark: $widened start cells made wider by the repair, $restored of them given their old master back"
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}}]
puts "Watermark: [llength $new_cells] new cells after the repair"
estimate_parasitics -placement
report_worst_slack -max -digits 1
puts "Watermark: [sta::max_slew_violation_count] pins over their slew limit, with wires estimated from placement"

# ROUTE
# Every net with a new or changed pin loses its wires and is routed again: those of new cells and of
# start cells that the repair resized.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict get $taps stage_next_old] {
  dict set touched [$net getName] $net
}
dict for {name flops} $ahead {
  set net [pin_net [dict get $instances [plain $name]] SI]
  dict set touched [$net getName] $net
}
set unrouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "Watermark: [dict size $touched] nets to route, $unrouted of them with their old wires taken off"
global_route -end_incremental -congestion_report_file $build/watermark_congestion.rpt
write_db $build/watermark_placed.odb

source flow/reports.tcl
set unroute {}
for {set round 1} {$round <= 3} {incr round} {
  file delete -force $build/watermark_routed.odb $build/watermark_drc.rpt
  set names_file [open $build/watermark_route_nets.txt w]
  puts $names_file [join $unroute "\n"]
  close $names_file
  exec env ECO_ROUTE_IN=$build/watermark_placed.odb ECO_ROUTE_OUT=$build/watermark_routed.odb \
    ECO_ROUTE_NETS=$build/watermark_route_nets.txt ECO_ROUTE_REPORT=$build/watermark_drc.rpt \
    openroad -no_splash -no_init -exit flow/eco_route.tcl > $build/watermark_route_$round.log 2>@1
  lassign [route_violations $build/watermark_drc.rpt] violations named
  puts "Watermark: route round $round left $violations violations on [llength $named] nets"
  if {!$violations} break
  set unroute [lsort -unique [concat $unroute $named]]
}
if {$violations} {
  error "the route left $violations violations, see $build/watermark_drc.rpt"
}
file rename -force $build/watermark_routed.odb $build/route.odb

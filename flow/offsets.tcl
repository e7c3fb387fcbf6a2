# SCHEDULED OFFSETS

# Sourced by the clock tree stage once the memory clock pins hang balanced on the tree, and before
# timing repair. Offsets go only on memory clock pins and loop registers, never on a port
# register, and stay within 150 ps of the balanced arrival. An offset is made only where a path
# at the endpoint fails and the stage that pays for it keeps a margin.
set offset_limit 150.0
set offset_margin 10.0
set offset_rows {}

proc worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# A row of the table; a made offset keeps its clock pins, so that its achieved value can be read
# again once the tree is final.
proc offset_row {endpoint clock planned made serves served_slack pays paid_slack {pins {}}} {
  global offset_rows
  lappend offset_rows [list $endpoint $clock $planned $made $serves $served_slack $pays $paid_slack $pins]
}

proc write_offset_table {} {
  global offset_rows offset_limit build
  sta::worst_slack_cmd max
  set table [open $build/offsets.planned w]
  puts $table [join {endpoint clock planned_ps made achieved_at_cts_ps serves served_slack_ps pays paid_slack_ps} "\t"]
  foreach row $offset_rows {
    lassign $row endpoint clock planned made serves served_slack pays paid_slack pins
    set achieved -
    if {[llength $pins]} {
      set achieved [expr {[mean [lmap iterm $pins {arrival $iterm}]] - [mean [register_arrivals $clock]]}]
      if {abs($achieved) > $offset_limit} {
        error "offset at $endpoint is [format %.1f $achieved] ps, over the limit"
      }
    }
    set values [list $endpoint $clock $planned $made $achieved $serves $served_slack $pays $paid_slack]
    puts $table [join [lmap value $values {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] "\t"]
  }
  close $table
  puts "Offsets: [llength [lsearch -all -index 3 $offset_rows yes]] made, table in $build/offsets.planned"
}

# Memory clock pins

# Offsets of the memory clock pins in the plan, in ps against the balanced arrival (negative is
# early). The register-file read clocks take none: their read data has over 300 ps of setup
# slack, and the few ps of hold at their inputs are met by buffers.
set planned_offsets {fakeram7_256x256/clk -50.0 fakeregfile_64x64/rclk 0.0 fakeregfile_64x64/wclk 0.0}

estimate_parasitics -placement
sta::worst_slack_cmd max
set memory_offsets {}
foreach {iterm clock_port -} $memory_places {
  set inst [$iterm getInst]
  set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
  set planned [dict get $planned_offsets $key]
  set cell [sta::find_instance [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set others [lmap register [all_registers -edge_triggered] {
    expr {[get_property $register is_memory] ? [continue] : $register}
  }]

  # Hold at the inputs that this clock pin captures, at the fast corner
  set hold_paths [lmap path [find_timing_paths -to $inputs -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1] {
    expr {[get_name [get_property $path endpoint_clock]] eq $clock_port ? $path : [continue]}
  }]
  set hold [worst_slack $hold_paths]

  # Setup from the other registers into the same inputs pays for an early clock, and setup from
  # the read data gains; the loop that starts and ends on this memory is unchanged.
  set setup_in [worst_slack [lmap path [find_timing_paths -from $others -to $inputs -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1] {
    expr {[get_name [get_property $path endpoint_clock]] eq $clock_port ? $path : [continue]}
  }]]
  set setup_out [worst_slack [find_timing_paths -from $outputs -to $others -path_delay max -corner slow -group_path_count 10]]

  set endpoint [$inst getName]/[[$iterm getMTerm] getName]
  if {$planned == 0.0} {
    offset_row $endpoint $clock_port $planned no "none planned, hold at inputs" $hold "-" "-"
    continue
  }
  # The plan's 50 ps grows to cover the whole hold miss at the inputs where setup into them leaves
  # room, so that those inputs need no hold buffers.
  set early [expr {min($offset_limit, $setup_in - $offset_margin, max(-$planned, $offset_margin - $hold))}]
  if {($hold < 0 || $setup_out < 0) && $early >= -$planned} {
    set planned [expr {-round($early)}]
    lappend memory_offsets $iterm $clock_port $planned
    dict set offset_facts $endpoint [list $hold $setup_out $setup_in]
  } else {
    offset_row $endpoint $clock_port $planned no \
      [format "hold at inputs, read data setup %.1f" $setup_out] $hold "registers to inputs" $setup_in
  }
}
if {[llength $memory_offsets]} {
  place_clock_pins $memory_offsets
}

foreach {iterm clock_port planned} $memory_offsets {
  set endpoint [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [dict get $offset_facts $endpoint] hold setup_out setup_in
  offset_row $endpoint $clock_port $planned yes "hold at inputs, read data to registers" \
    [format "%.1f, %.1f" $hold $setup_out] "registers to inputs" $setup_in [list $iterm]
}

# Loop registers

# Registers of the rate loops and their oscillators, by vector, with every port register left out.
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  set port_register([get_full_name $cell]) 1
}
set loop_groups {}
foreach register [all_registers -edge_triggered -cells] {
  set name [get_full_name $register]
  if {![string match *rate_loop.* $name] || [info exists port_register($name)]} continue
  regsub {\[[0-9]+\]\$.*$|\$.*$} $name {} group
  dict lappend loop_groups $group $register
}

# One delay buffer in front of a leaf adds 27 to 45 ps at SS (R25, lane 2's increment group
# behind BUFx2 to BUFx12), more than the 17 ps that its plan asked for, so a group's offset is
# measured, not counted in buffers. Each net of its registers takes one delay buffer here. The
# gate balance and the leaf trim then load the nets above them (R25's group came out 15 to 20 ps
# later at the end of the stage than here), so each net is mended against the plan twice, here
# and once the balance is done, in up to four rounds each. A net whose registers are more than
# early_step early takes one more delay buffer. One still over offset_margin off the plan, early
# or late, hangs its first delay buffer on another net of the same tree, the one of the six
# likeliest within 100 um (nets within 30 ps of the wanted arrival, wire counted at 0.15 ps a
# um) that brings the registers nearest the plan, each timed with the buffer on it as the
# memory clock pins' taps are, since the new wire's delay is not in a net's arrival (an untimed
# choice swung one net between two taps 17 ps apart). A tap whose loads would see more than
# offset_tap_slew at SS is not taken, since routing adds about a fifth (R26's first mend took
# clknet_5_7__leaf_core_clk_regs from 65 to 71 ps with four delay buffers).
set loop_offsets {}
set early_step 20.0
set offset_tap_slew 70.0

proc loop_offset_error {iterms wanted mean_arrival} {
  return [expr {[mean [lmap iterm $iterms {arrival $iterm}]] - $mean_arrival - $wanted}]
}

proc place_loop_offset {group by_net wanted} {
  global loop_offsets
  dict for {net iterms} $by_net {
    delay_pins $iterms 1
  }
  lappend loop_offsets [list $group $wanted $by_net]
}

# The first of the delay buffers, and of the slow leaves' buffers, above a clock pin: the one that
# hangs on the tree
proc offset_head {iterm} {
  set head [[$iterm getNet] getFirstOutput]
  while {1} {
    set above [[[[$head getInst] getFirstInput] getNet] getFirstOutput]
    if {$above eq "NULL" || ![regexp {^clock_(delay|leaf)_} [[$above getInst] getName]]} break
    set head $above
  }
  return $head
}

proc mend_loop_offsets {when} {
  global loop_offsets offset_margin early_step offset_tap_slew dbu span_limit
  foreach entry $loop_offsets {
    lassign $entry group wanted by_net
    for {set round 1} {$round <= 4} {incr round} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set mean_arrival [mean [register_arrivals [get_clocks core_clk]]]
      set changes 0
      dict for {net iterms} $by_net {
        set error [loop_offset_error $iterms $wanted $mean_arrival]
        if {$error < -$early_step} {
          delay_pins $iterms 1
          estimate_parasitics -placement
          sta::worst_slack_cmd max
          incr changes
          puts [format "Offsets: %s, %s round %d, %d registers %.1f ps early against the plan, one more delay buffer" \
            $group $when $round [llength $iterms] [expr {-$error}]]
          continue
        }
        if {abs($error) <= $offset_margin} continue
        set input [[[offset_head [lindex $iterms 0]] getInst] getFirstInput]
        set start [$input getNet]
        set best $start
        set best_error $error
        set hung $start
        foreach tree_nets [clock_trees core_clk] {
          if {$start ni $tree_nets} continue
          lassign [pin_location $input] x y
          set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
          set want [expr {[arrival $input] - $error}]
          set tries {}
          foreach {tap time} [tap_arrivals $tree_nets] {
            set driver [[$tap getFirstOutput] getInst]
            if {$tap eq $start || [regexp {^clock_(delay|leaf)_} [$driver getName]] || abs($time - $want) > 30.0} continue
            set length [distance $tap $x $y]
            if {$length > 100 || [span [concat [net_points $tap] [list $point]]] > $span_limit} continue
            lappend tries [list [expr {abs($time - $want) + 0.15 * $length}] $tap]
          }
          foreach try [lrange [lsort -real -index 0 $tries] 0 5] {
            hang $input [lindex $try 1]
            estimate_nets [list $hung [lindex $try 1]]
            set hung [lindex $try 1]
            set trial [loop_offset_error $iterms $wanted $mean_arrival]
            set tap_slew 0.0
            foreach load [loads [lindex $try 1]] {
              set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
              set tap_slew [expr {max($tap_slew, [get_property $pin slew_max])}]
            }
            if {$tap_slew <= $offset_tap_slew && abs($trial) < abs($best_error)} {
              set best [lindex $try 1]
              set best_error $trial
            }
          }
        }
        hang $input $best
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        if {$best ne $start} {
          incr changes
          puts [format "Offsets: %s, %s round %d, %d registers %+.1f ps against the plan, delay buffer moved to %s, %+.1f ps" \
            $group $when $round [llength $iterms] $error [$best getName] $best_error]
        }
      }
      if {!$changes} break
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean_arrival [mean [register_arrivals [get_clocks core_clk]]]
    dict for {net iterms} $by_net {
      puts [format "Offsets: %s, %s, %d registers of %s %+.1f ps against the plan of %.1f" \
        $group $when [llength $iterms] $net [loop_offset_error $iterms $wanted $mean_arrival] $wanted]
    }
  }
}

# A group whose incoming paths fail takes a late clock from delay buffers in front of its clock
# pins, as long as the paths it launches keep the margin. The self loop of an accumulator is not
# helped by an offset and is left to repair.
set loop_worst 1e9
foreach {group registers} $loop_groups {
  set data_pins {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $registers -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    } elseif {[llength [get_property $pin clocks]] == 0} {
      lappend data_pins $pin
    }
  }
  set outputs [get_pins -of_objects $registers -filter "direction == output"]
  set incoming [worst_slack [find_timing_paths -to $data_pins -path_delay max -corner slow -group_path_count 100]]
  set loop_worst [expr {min($loop_worst, $incoming)}]
  if {$incoming >= 0} continue
  set outgoing [worst_slack [find_timing_paths -from $outputs -path_delay max -corner slow -group_path_count 100]]
  set through [worst_slack [find_timing_paths -from $outputs -to $data_pins -path_delay max -corner slow -group_path_count 100]]
  set wanted [expr {min($offset_limit, -$incoming + $offset_margin)}]
  if {$through < 0 || $outgoing - $wanted < $offset_margin} {
    offset_row $group core_clk 0.0 no "setup into the group" $incoming "paths it launches" $outgoing
    continue
  }
  set by_net {}
  foreach pin $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  place_loop_offset $group $by_net $wanted
  offset_row $group core_clk [format %.1f $wanted] yes "setup into the group" $incoming "paths it launches" $outgoing \
    [lmap pin $clock_pins {sta::sta_to_db_pin $pin}]
}
mend_loop_offsets "after insertion"

if {$loop_worst >= 0} {
  offset_row "rate loop registers, [expr {[llength $loop_groups] / 2}] vectors" core_clk 0.0 no \
    "setup into the loop registers" $loop_worst "-" "-"
}

write_offset_table

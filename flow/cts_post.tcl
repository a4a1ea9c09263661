# Clock tree balance and repair

set block [ord::get_db_block]
estimate_parasitics -placement

# Return the register clock pins below a clock net, through the tree's buffers
# Clock gates are not crossed unless asked, so that each gate's branch can be measured apart.
proc clock_sinks {net {cross_gates 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {([string match sg13g2_buf_* $master] && [$inst getName] ne "u_core.u_clock_forward.u_cell") ||
              ($cross_gates && $master eq "sg13g2_slgcp_1")} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output $cross_gates]
      }
    }
  }
  return $sinks
}

# Average the arrivals that a clock reaches
# Under case analysis a gate held shut leaves its registers without a clock, at an infinite arrival.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Open the link and memory test gates for the measurement
# The flow's constraints hold test_mode at functional, where those two gates never pass a clock.
set test_pins [get_ports {test_mode[0] test_mode[1]}]
unset_case_analysis $test_pins

# Measure the ungated registers
set tap_net [[[$block findInst adc_clk_tap] getFirstOutput] getNet]
set main_mean [mean_arrival [clock_sinks $tap_net]]
puts [format "ungated registers: mean arrival %.3f ns" $main_mean]

# Move a clock pin up the tree by the given excess
# The pin goes to the tree net whose arrival is earlier by that excess, with fanout to spare. The walk may pass
# the tap into the trunk.
proc hang_higher {clock_pin excess} {
  set pin_arrival [arrival "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"]
  set best_net [$clock_pin getNet]
  set best_error [expr {abs($excess)}]
  set net $best_net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set saving [expr {$pin_arrival - [arrival "[[$input getInst] getName]/A"]}]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$fanout < 8 && abs($excess - $saving) < $best_error} {
      set best_net $net
      set best_error [expr {abs($excess - $saving)}]
    }
  }
  if {$best_net ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $best_net
  }
  return $best_net
}

# Hang each clock gate higher in the tree
# The tree builder gives a gate's branch its own tree below a leaf of the main one, so its registers come
# late by about the gate and that tree.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_mean [mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]]
  set excess [expr {$gated_mean - $main_mean}]
  set net [hang_higher [$gate findITerm CLK] $excess]
  puts [format "clock gate %s: branch %.3f ns late, moved to %s" [$gate getName] $excess [$net getName]]
}
estimate_parasitics -placement
puts [format "after the move: mean arrival %.3f ns" [mean_arrival [clock_sinks $tap_net 1]]]

# Hang the ring clock mux's scan input higher in the tree
# In scan the ring registers take adc_clk through the mux and the ring tree below it, and in run signoff-3 that
# put them 0.6 ns behind the other adc_clk registers. The mux's adc_clk input moves up by that excess.
set_case_analysis 1 $test_pins
set mux [$block findInst u_core.u_ring_clock_mux.u_cell]
set ring_sinks [clock_sinks [[$mux findITerm X] getNet]]
set scan_mean [mean_arrival [clock_sinks $tap_net 1]]
set excess [expr {[mean_arrival $ring_sinks] - $scan_mean}]
set net [hang_higher [$mux findITerm A1] $excess]
estimate_parasitics -placement
puts [format "ring registers in scan: %d, %.3f ns late, mux input moved to %s, now %+.3f ns" \
  [llength $ring_sinks] $excess [$net getName] [expr {[mean_arrival $ring_sinks] - [mean_arrival [clock_sinks $tap_net 1]]}]]
set_case_analysis 0 $test_pins

# Split clock nets over the fanout limit
# The builder drives every leaf buffer of the link and memory test trees straight from their root, up to 32 of
# them. The loads go to new buffers in groups of eight, taken in order along x.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set dbu [$block getDbUnitsPerMicron]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    set name clock_split_$split
    set pins [get_pins [lmap load $group {lindex $load 2}]]
    set net_option [expr {[llength $group] > 1 ? [list -net [get_nets -of_objects [lindex $pins 0]]] : {}}]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 {*}$net_option -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}_out]]
    $inst rename $name
    set output [[$inst getFirstOutput] getNet]
    $output rename ${name}_out
    $output setSigType CLOCK
    incr split
  }
  puts "clock net [$net getName]: [llength $loads] loads split under [expr {([llength $loads] + 7) / 8}] buffers"
}
estimate_parasitics -placement

# Repair timing at both corners
repair_timing_helper

# Keep the clock buffers apart
# In run signoff-3 the worst VDD node was an adc_clk leaf buffer beside another in the filter field, over 1.1 mm
# from every pad. Five sites (2.4 um) of padding on each side of every clock buffer and dummy load leave each
# its own stretch of Metal1 rail, and the legalizer moves only what stands in the way.
set clock_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {[string match clkload* [$inst getName]] ||
      ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
    lappend clock_buffers [$inst getName]
  }
}
set_placement_padding -instances [get_cells $clock_buffers] -left 5 -right 5
puts "clock buffers kept apart: [llength $clock_buffers]"
detailed_placement

# Part clock buffers stacked across a shared rail
# Padding acts within a row, while two buffers in neighbouring rows draw on the rail between them. The upper one
# of each such pair moves along its row to the nearest place, east or west, where no clock buffer stands in the
# rows above and below, and is legalized again. Legalization can make new pairs, so the rounds go on until none is
# left, and the count is taken after the last legalization.
proc rail_rows {names} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    dict lappend rows [$box yMin] [list $name [$box xMin] [$box xMax]]
  }
  return $rows
}
proc rail_clear {rows y x0 x1 gap skip} {
  set row_height [expr {round(3.78 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach row [list [expr {$y - $row_height}] [expr {$y + $row_height}]] {
    if {![dict exists $rows $row]} continue
    foreach other [dict get $rows $row] {
      if {[lindex $other 0] ne $skip && [lindex $other 1] < $x1 + $gap && [lindex $other 2] > $x0 - $gap} {
        return 0
      }
    }
  }
  return 1
}
proc rail_pairs {names} {
  set row_height [expr {round(3.78 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set gap [expr {round(2.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set rows [rail_rows $names]
  set pairs {}
  dict for {y lower} $rows {
    set above [expr {$y + $row_height}]
    if {![dict exists $rows $above]} continue
    foreach low $lower {
      foreach high [dict get $rows $above] {
        if {[lindex $high 1] < [lindex $low 2] + $gap && [lindex $high 2] > [lindex $low 1] - $gap} {
          lappend pairs [list [lindex $low 0] [lindex $high 0]]
        }
      }
    }
  }
  return $pairs
}
set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set gap [expr {5 * $site}]
set pairs [rail_pairs $clock_buffers]
puts "clock buffer pairs across a rail: [llength $pairs]"
for {set round 0} {$round < 3 && [llength $pairs] > 0} {incr round} {
  set rows [rail_rows $clock_buffers]
  foreach pair $pairs {
    set inst [$block findInst [lindex $pair 1]]
    lassign [$inst getLocation] x y
    set width [[$inst getBBox] getDX]
    for {set step 1} {$step <= 40} {incr step} {
      set shift [expr {($step + 1) / 2 * ($width + $gap) * ($step % 2 ? 1 : -1)}]
      if {[rail_clear $rows $y [expr {$x + $shift}] [expr {$x + $shift + $width}] $gap [$inst getName]]} {
        $inst setLocation [expr {$x + $shift}] $y
        break
      }
    }
  }
  detailed_placement
  set pairs [rail_pairs $clock_buffers]
  puts "clock buffer pairs across a rail after round [expr {$round + 1}]: [llength $pairs]"
}

# Swap each buffer still in a pair with a logic cell of its width
# Where the rows are full the legalizer puts a moved buffer back beside its neighbour. A logic cell of the same
# width within 50 um whose place is clear of clock buffers above and below trades places with it, and the
# legalizer then only clears the buffer's padding.
set buffer_names [dict create]
foreach name $clock_buffers {
  dict set buffer_names $name 1
}
set reach [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
set by_width [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst isFixed] || [$inst isDoNotTouch] || [dict exists $buffer_names [$inst getName]]} continue
  if {[string match sg13g2_fill* [$master getName]]} continue
  dict lappend by_width [$master getWidth] $inst
}
set swapped 0
foreach pair $pairs {
  set rows [rail_rows $clock_buffers]
  set inst [$block findInst [lindex $pair 1]]
  lassign [$inst getLocation] x y
  set width [[$inst getBBox] getDX]
  if {![dict exists $by_width [[$inst getMaster] getWidth]]} continue
  set best {}
  foreach other [dict get $by_width [[$inst getMaster] getWidth]] {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance > $reach || ($best ne {} && $distance >= [lindex $best 0])} continue
    if {[rail_clear $rows $oy $ox [expr {$ox + $width}] $gap [$inst getName]]} {
      set best [list $distance $other]
    }
  }
  if {$best eq {}} continue
  set other [lindex $best 1]
  lassign [$other getLocation] ox oy
  set orient [$inst getOrient]
  $inst setOrient [$other getOrient]
  $other setOrient $orient
  $other setLocation $x $y
  $inst setLocation $ox $oy
  incr swapped
}
detailed_placement
set pairs [rail_pairs $clock_buffers]
puts "clock buffers swapped with logic cells: $swapped, pairs across a rail left: [llength $pairs]"
check_placement -verbose

# Restore the stream ports for the written constraints
unset_path_exceptions -to [get_ports {out_data* out_valid out_last}]

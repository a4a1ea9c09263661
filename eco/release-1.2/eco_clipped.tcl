# Clipped-gate ECO on release 1.1

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Record every instance of the release
set release [dict create]
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Start the incremental global route
# The router follows every change below, and only nets whose pins change lose their wires.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 10 "instance $name is not in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 11 "[$inst getName]/$pin is on no net"
  }
  return $net
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    utl::error ECO 12 "net [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    utl::error ECO 13 "[$inst getName] is [master_of $inst], expected $pattern"
  }
}

proc sinks {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc add_cell {master name connections} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Follow buffers back to the driver of a tree
proc tree_root {net} {
  set inst [driver $net]
  while {[string match sg13g2_buf_* [master_of $inst]]} {
    set net [pin_net $inst A]
    set inst [driver $net]
  }
  return $inst
}

# Find the sources of the new logic
# The raw codes of each gate word come from the filter bank's side pipeline, where the capture word register takes
# them, and the gate from the same pipeline stage, where the peak detector takes it.
set codes {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend codes [pin_net [find_inst "u_core.gate_codes\\\[$bit\\\]\$_DFF_PN0_"] D]
}
set gate [pin_net [find_inst {u_core.u_filter_bank.side_3\[2\]$_DFF_PN0_}] Q]
set shot_start [pin_net [find_inst {u_core.u_ingest.start_register$_DFF_PN0_}] Q]
puts "eco: gate [$gate getName], shot start [$shot_start getName]"

# Take functional mode from the decode that the ingest already has
set test_mode_0 [pin_net [find_inst u_pad_test_mode_0] p2c]
set test_mode_1 [pin_net [find_inst u_pad_test_mode_1] p2c]
set functional {}
foreach iterm [$test_mode_0 getITerms] {
  set inst [$iterm getInst]
  if {[master_of $inst] eq "sg13g2_nor2_1" && [[$inst findITerm A] getNet] in [list $test_mode_0 $test_mode_1] &&
      [[$inst findITerm B] getNet] in [list $test_mode_0 $test_mode_1]} {
    set functional [pin_net $inst Y]
  }
}
if {$functional eq {}} {
  utl::error ECO 14 "no NOR of the two test_mode pins"
}
puts "eco: functional mode [$functional getName], [sinks $functional] sinks"

# Find the STATUS read select
# Bit 5 of the read data is tracking, which only STATUS holds, so its AND term gives the select of register 0x10.
set tracking [pin_net [find_inst {u_core.u_range_tracker.tracking_register$_DFFE_PN0P_}] Q]
set status_select {}
foreach iterm [$tracking getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_a2*oi_1 [master_of $inst]] || [string match sg13g2_a21o_1 [master_of $inst]]} {
    set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
    set status_select [pin_net $inst $partner]
    puts "eco: STATUS select [$status_select getName] from [$inst getName]/$partner"
  }
}
if {$status_select eq {}} {
  utl::error ECO 15 "no AND term of tracking in the read multiplexer"
}

# Find the read data's bit 6 term to extend
set read_6 [find_inst {u_core.u_config_regs.read_data\[6\]$_DFF_PN0_}]
set read_or [driver [pin_net $read_6 D]]
expect_master $read_or sg13g2_nor2_1
set read_terms {}
foreach pin {A B} {
  set inst [driver [pin_net $read_or $pin]]
  if {[master_of $inst] eq "sg13g2_nor4_1"} {
    set read_terms $inst
  }
}
if {$read_terms eq {}} {
  utl::error ECO 16 "read_data\[6\] has no NOR of its terms"
}
set read_pin {}
foreach pin {D C B A} {
  if {$read_pin eq {} && [sinks [pin_net $read_terms $pin]] == 1} {
    set read_pin $pin
  }
}
puts "eco: STATUS bit 6 joins [$read_terms getName]/$read_pin, net [[pin_net $read_terms $read_pin] getName]"

# Find the record header's hold and beat 4 select
# The header flag registers reload through (hold ? Q : flag), so the select net of flag 15 holds them, and flag
# 15's AND term in the output multiplexer gives the beat 4 select.
set flag_15 [find_inst {u_core.u_readout.header_flags\[15\]$_DFFE_PN0P_}]
set flag_15_q [pin_net $flag_15 Q]
set reload [driver [pin_net $flag_15 D]]
expect_master $reload sg13g2_o21ai_1
set keep [driver [pin_net $reload B1]]
expect_master $keep sg13g2_nand2_1
set header_hold [expr {[pin_net $keep A] eq $flag_15_q ? [pin_net $keep B] : [pin_net $keep A]}]
set beat_4 {}
foreach iterm [$flag_15_q getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[master_of $inst] in {sg13g2_a22oi_1 sg13g2_a221oi_1}} {
    set beat_4 [pin_net $inst [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]]
    puts "eco: beat 4 select [$beat_4 getName] from [$inst getName]"
  }
}
if {$beat_4 eq {}} {
  utl::error ECO 17 "header flag 15 has no AND term in the output multiplexer"
}
puts "eco: header hold [$header_hold getName], [sinks $header_hold] sinks"

# Find the output bit 14 header term to extend
set data_14 [find_inst {u_core.u_readout.data_register\[14\]$_DFF_PN0_}]
set data_driver [driver [pin_net $data_14 D]]
if {[string match sg13g2_buf_* [master_of $data_driver]]} {
  set data_driver [driver [pin_net $data_driver A]]
}
expect_master $data_driver sg13g2_a21oi_1
set data_terms [driver [pin_net $data_driver A2]]
expect_master $data_terms sg13g2_a221oi_1
puts "eco: record bit 14 joins [$data_terms getName]/C1, net [[pin_net $data_terms C1] getName]"

# Add the clipped-word detector
# Each half lane is four codes' bits, so a code of 255 is two halves of one lane.
set halves {}
for {set half 0} {$half < 8} {incr half} {
  set net [add_net eco_clipped_half_${half}_output]
  set pins {}
  foreach pin {A B C D} bit [list 0 1 2 3] {
    lappend pins $pin [lindex $codes [expr {4 * $half + $bit}]]
  }
  add_cell sg13g2_and4_1 eco_clipped_half_$half [list {*}$pins X $net]
  lappend halves $net
}
set lanes_low [add_net eco_clipped_lanes_low_output]
add_cell sg13g2_a22oi_1 eco_clipped_lanes_low [list A1 [lindex $halves 0] A2 [lindex $halves 1] \
  B1 [lindex $halves 2] B2 [lindex $halves 3] Y $lanes_low]
set lanes_high [add_net eco_clipped_lanes_high_output]
add_cell sg13g2_a22oi_1 eco_clipped_lanes_high [list A1 [lindex $halves 4] A2 [lindex $halves 5] \
  B1 [lindex $halves 6] B2 [lindex $halves 7] Y $lanes_high]
set unclipped [add_net eco_clipped_unclipped_output]
add_cell sg13g2_and2_1 eco_clipped_unclipped [list A $lanes_low B $lanes_high X $unclipped]

# Add the flag register and its next state
# next = !shot_start & (flag | gate & functional & clipped)
set flag [add_net {u_core.gate_clipped}]
set clipped [add_net eco_clipped_word_output]
add_cell sg13g2_nor2b_1 eco_clipped_word [list A $unclipped B_N $functional Y $clipped]
set kept [add_net eco_clipped_kept_output]
add_cell sg13g2_a21oi_1 eco_clipped_kept [list A1 $gate A2 $clipped B1 $flag Y $kept]
set next [add_net eco_clipped_next_output]
add_cell sg13g2_nor2_1 eco_clipped_next [list A $kept B $shot_start Y $next]
set flag_register [add_cell sg13g2_sdfrbpq_1 {u_core.gate_clipped$_DFFE_PN0P_} [list D $next Q $flag]]

# Add the flag to STATUS bit 6
set read_old [pin_net $read_terms $read_pin]
set read_new [add_net eco_clipped_status_output]
[$read_terms findITerm $read_pin] disconnect
add_cell sg13g2_a21o_1 eco_clipped_status [list A1 $status_select A2 $flag B1 $read_old X $read_new]
[$read_terms findITerm $read_pin] connect $read_new

# Add header flag 14 and its beat
set header [add_net {u_core.u_readout.header_flags\[14\]}]
set header_next [add_net eco_clipped_header_output]
add_cell sg13g2_mux2_1 eco_clipped_header [list A0 $flag A1 $header S $header_hold X $header_next]
set header_register [add_cell sg13g2_sdfrbpq_1 {u_core.u_readout.header_flags\[14\]$_DFFE_PN0P_} \
  [list D $header_next Q $header]]
set beat_old [pin_net $data_terms C1]
set beat_new [add_net eco_clipped_beat_output]
[$data_terms findITerm C1] disconnect
add_cell sg13g2_a21o_1 eco_clipped_beat [list A1 $beat_4 A2 $header B1 $beat_old X $beat_new]
[$data_terms findITerm C1] connect $beat_new

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added"
orfs_write_db $results/7_1_logic.odb

# Find a place for each new cell
# Each cell goes to the mean of the pins it connects, new cells included, which settles in a few rounds.
proc pin_points {inst places} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[dict exists $places [$peer getName]]} {
        lappend points [dict get $places [$peer getName]]
      } elseif {[$peer isPlaced]} {
        lappend points [$peer getLocation]
      }
    }
  }
  return $points
}
set places [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set points [pin_points $inst $places]
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Index the runs of fillers in each row
# A run of abutting fillers is free, legal room. Each new cell takes the spot nearest its place in a run that
# holds it, and only the fillers under it are removed, so no release cell moves.
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [master_of $inst]] || [string match sg13g2_decap_* [master_of $inst]]} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] $inst]
  }
}
set runs {}
dict for {y row} $fillers {
  set start {}
  foreach filler [lsort -integer -index 0 $row] {
    lassign $filler x0 x1 orient inst
    if {$start ne {} && $x0 == $end} {
      set end $x1
      lappend members $inst
      continue
    }
    if {$start ne {}} {
      lappend runs [list $y $start $end $run_orient $members]
    }
    set start $x0
    set end $x1
    set run_orient $orient
    set members [list $inst]
  }
  lappend runs [list $y $start $end $run_orient $members]
}
puts "eco: [llength $runs] runs of fillers"

# Put each new cell over the nearest fillers that it covers exactly
# A cell that starts and ends on filler edges leaves no gap, so no new filler is needed beside it.
set removed_fillers {}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $added] {
  lassign [dict get $places [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  set index 0
  foreach run $runs {
    lassign $run row_y start end orient members
    if {$end - $start >= $width && abs($row_y - $y) < 100000} {
      for {set first 0} {$first < [llength $members]} {incr first} {
        set left [[[lindex $members $first] getBBox] xMin]
        set last $first
        while {$last < [llength $members] && [[[lindex $members $last] getBBox] xMax] < $left + $width} {
          incr last
        }
        if {$last == [llength $members] || [[[lindex $members $last] getBBox] xMax] != $left + $width} continue
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $index $first $last]
        }
      }
    }
    incr index
  }
  if {$best eq {}} {
    utl::error ECO 21 "no room for [$inst getName] within 100 um"
  }
  lassign $best distance index first last
  lassign [lindex $runs $index] row_y start end orient members
  $inst setOrient $orient
  $inst setLocation [[[lindex $members $first] getBBox] xMin] $row_y
  $inst setPlacementStatus PLACED
  foreach filler [lrange $members $first $last] {
    lappend removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  set runs [lreplace $runs $index $index]
  if {$first > 0} {
    set kept [lrange $members 0 [expr {$first - 1}]]
    lappend runs [list $row_y $start [[[lindex $kept end] getBBox] xMax] $orient $kept]
  }
  if {$last < [llength $members] - 1} {
    set kept [lrange $members [expr {$last + 1}] end]
    lappend runs [list $row_y [[[lindex $kept 0] getBBox] xMin] $end $orient $kept]
  }
}
puts "eco: [llength $removed_fillers] fillers removed"
check_placement -verbose

foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] px py
  puts [format "eco: %s %s at %.2f %.2f um, %.1f um from its mean" [$inst getName] [master_of $inst] \
    [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {hypot($px - $x, $py - $y) / 1000.0}]]
}

# Check that no release cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release $name] &&
      [dict get $release $name] ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error ECO 20 "$moved release cells moved or changed"
}
puts "eco: no release cell moved"
orfs_write_db $results/7_2_place.odb

# Trace the scan chains from their pads
# The walk passes buffers, delay cells and lockup latches to the next scan flop.
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [master_of $inst]
    if {[string match sg13g2_sdfrbpq_* $master] && $pin eq "SCD"} {
      return [list $inst [pin_net $inst Q]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [master_of $inst]
    set step {}
    if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
      set step [next_in_chain [pin_net $inst X]]
    } elseif {[string match sg13g2_dll* $master] && $pin eq "D"} {
      set step [next_in_chain [pin_net $inst Q]]
    }
    if {$step ne {}} {
      return $step
    }
  }
  return {}
}
set chain_of [dict create]
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [pin_net [find_inst u_pad_scan_in_$chain] p2c]
  set length 0
  while {[set step [next_in_chain $net]] ne {}} {
    lassign $step inst net
    dict set chain_of [$inst getName] $chain
    incr length
  }
  lappend lengths $length
}
puts "eco: chain lengths $lengths"

# Join each new flop to the nearest pins with fanout to spare
# The clock comes from the nearest adc_clk leaf with six sinks or fewer, to stay under the fanout limit of 8 with
# a sink to spare, and scan enable and reset from the nearest nets with seven or fewer, the reset from the core
# reset's own tree.
set core_reset [tree_root [pin_net $flag_15 RESET_B]]
proc main_leaf {net} {
  return [string match clknet_leaf_*_adc_clk_tap_out [$net getName]]
}
proc nearest_net {flop pin limit accept} {
  lassign [$flop getLocation] x y
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $flop || ![string match sg13g2_sdfrbpq_* [master_of $inst]]} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [sinks $net] > $limit || ![apply $accept $net]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq {}} {
    utl::error ECO 22 "no $pin net with room for [$flop getName]"
  }
  [$flop findITerm $pin] connect [lindex $best 1]
  puts [format "eco: %s/%s on %s, %d sinks, from a flop %.1f um away" [$flop getName] $pin \
    [[lindex $best 1] getName] [sinks [lindex $best 1]] [expr {[lindex $best 0] / 1000.0}]]
}
foreach flop [list $flag_register $header_register] {
  nearest_net $flop CLK 6 {{net} {main_leaf $net}}
  nearest_net $flop SCE 7 {{net} {return 1}}
  nearest_net $flop RESET_B 7 [list {net} "expr {\[tree_root \$net\] eq \"$core_reset\"}"]
}

# Stitch each new flop in front of the nearest scan flop of a chain that stays balanced
# The chains must stay within one flop of each other, so the flop nearer to chain 0, the short one, goes there.
# The new flops are on the ungated adc_clk tree, so the flop that follows and the one before must be too, or the
# chain would change clock branch without a lockup latch. Synchronizer stages are left alone.
proc scan_source {net} {
  set inst [driver $net]
  while {[string match sg13g2_buf_* [master_of $inst]] || [string match sg13g2_dlygate* [master_of $inst]]} {
    set inst [driver [pin_net $inst A]]
  }
  return $inst
}
proc nearest_follower {flop chains} {
  global chain_of
  lassign [$flop getLocation] x y
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $flop || ![dict exists $chain_of [$inst getName]]} continue
    if {[dict get $chain_of [$inst getName]] ni $chains} continue
    if {![main_leaf [pin_net $inst CLK]] || [string match *sync* [$inst getName]]} continue
    set before [scan_source [pin_net $inst SCD]]
    if {![string match sg13g2_sdfrbpq_* [master_of $before]] || ![main_leaf [pin_net $before CLK]] ||
        [string match *sync* [$before getName]]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return $best
}
proc balanced_chains {lengths} {
  set chains {}
  for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
    set after [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
    if {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after] <= 1} {
      lappend chains $chain
    }
  }
  return $chains
}
set flops [list $flag_register $header_register]
set first [lsort -integer -index 0 [lmap flop $flops {list [lindex [nearest_follower $flop [balanced_chains $lengths]] 0] $flop}]]
foreach entry $first {
  set flop [lindex $entry 1]
  lassign [nearest_follower $flop [balanced_chains $lengths]] distance follower
  set chain [dict get $chain_of [$follower getName]]
  set scan_in [pin_net $follower SCD]
  [$follower findITerm SCD] disconnect
  [$follower findITerm SCD] connect [pin_net $flop Q]
  [$flop findITerm SCD] connect $scan_in
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  puts [format "eco: %s in chain %d after %s and before %s, %.1f um away" [$flop getName] $chain \
    [[scan_source $scan_in] getName] [$follower getName] [expr {$distance / 1000.0}]]
}
puts "eco: chain lengths $lengths"
orfs_write_db $results/7_3_scan.odb
puts "eco: chain lengths $lengths"
orfs_write_db $results/7_3_scan.odb

# Set a mode by its test_mode code
# As in the timing round, scan holds both clock gates open and times the ring pins against adc_clk.
proc set_mode {mode} {
  lassign [dict get {func {0 0} link {0 1} bist {1 0} scan {1 1}} $mode] high low
  foreach port {test_mode[0] test_mode[1] scan_en} {
    unset_case_analysis [get_ports $port]
  }
  set_case_analysis $low [get_ports {test_mode[0]}]
  set_case_analysis $high [get_ports {test_mode[1]}]
  set gates [get_pins {u_core.u_ingest.u_link_gate.u_cell/GATE u_core.u_bist_gate.u_cell/GATE}]
  unset_case_analysis $gates
  if {$mode ne "scan"} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    set_case_analysis 1 $gates
  }
}

# Report the slack of the new and changed endpoints
proc report_endpoints {label pins} {
  set worst [dict create]
  foreach mode {func link bist scan} {
    set_mode $mode
    foreach corner {slow fast} {
      foreach delay {max min} {
        set path [lindex [find_timing_paths -to $pins -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
        if {$path eq {}} continue
        set slack [get_property $path slack]
        puts [format "eco: %s %s %s %s slack %.3f at %s" $label $mode $corner $delay $slack \
          [get_full_name [get_property $path endpoint]]]
        set key "$corner $delay"
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
      }
    }
  }
  return $worst
}
set endpoints {}
foreach inst $added {
  foreach pin {D SCD} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend endpoints "[$inst getName]/$pin"
    }
  }
}
lappend endpoints "[$read_6 getName]/D" "[$data_14 getName]/D"

# Add the release endpoints on the nets that the ECO joins and on the two clock leaves
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      set pin [[$other getMTerm] getName]
      if {[string match sg13g2_sdfrbpq_* [master_of $peer]] && $pin in {D SCD}} {
        lappend endpoints "[$peer getName]/$pin"
      }
      if {[string match sg13g2_sdfrbpq_* [master_of $peer]] && $pin eq "CLK"} {
        lappend endpoints "[$peer getName]/D" "[$peer getName]/SCD"
      }
    }
  }
}
set endpoints [lsort -unique $endpoints]
puts "eco: [llength $endpoints] endpoints to time"
set endpoint_pins [get_pins $endpoints]
estimate_parasitics -placement
report_endpoints placed $endpoint_pins

# Check hold, slew and capacitance on the nets that the ECO touched
# The placement estimate gives the new paths' slack, and a new endpoint under the round's hold margin stops the
# ECO. Slew and capacitance limits are checked on every pin of the touched nets.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set touched_pins [dict create]
foreach net [dict values $touched] {
  foreach iterm [$net getITerms] {
    dict set touched_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
proc limit_misses {check pins} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set misses {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && [dict exists $pins $name]} {
      lappend misses $name
    }
  }
  return $misses
}
proc check_touched {label} {
  global endpoint_pins touched_pins
  set worst [report_endpoints $label $endpoint_pins]
  set hold [tcl::mathfunc::min [dict get $worst "slow min"] [dict get $worst "fast min"]]
  set setup [tcl::mathfunc::min [dict get $worst "slow max"] [dict get $worst "fast max"]]
  set_mode func
  set misses [concat [limit_misses -max_slew $touched_pins] [limit_misses -max_capacitance $touched_pins]]
  puts [format "eco: %s worst setup %.3f ns, worst hold %.3f ns, %d slew or capacitance misses %s" $label $setup \
    $hold [llength $misses] $misses]
  if {$hold < 0.1 || $setup < 0.1 || [llength $misses] > 0} {
    utl::error ECO 23 "the new paths miss a limit at $label"
  }
}
check_touched placed
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/7_clipped_drc.rpt
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/7_clipped_drc.rpt
}
if {![design_is_routed]} {
  utl::error ECO 24 "the design has unrouted nets after the ECO"
}
orfs_write_db $results/7_4_route.odb

# Check the routed nets
estimate_parasitics -global_routing
check_touched routed

# Fill the room left beside the new cells
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)

# Tie every supply pin to its net
# The delay cells are dont_touch, which global_connect passes over, so the mark is lifted for the connection.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error ECO 25 "$floating supply pins are on no net"
}

# Count the change
set new_fillers 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    incr new_fillers
  }
}
puts "eco: [llength $added] cells added, [llength $removed_fillers] fillers removed, $new_fillers fillers added, [dict size $touched] nets routed again"
puts "eco: removed fillers [lsort $removed_fillers]"
orfs_write_db $results/6_1_fill.odb

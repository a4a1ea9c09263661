# Timing round on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set ::eco_dir [file dirname [file normalize [info script]]]

# Repair antennas to 90% of the cumulative limit
# The technology LEF allows a cumulative metal-to-gate ratio of 200 on each metal layer. The kit's deck measures the
# GDS's own polygons and reads a net up to about 0.5% over check_antennas (200.3 where check_antennas read 199.86,
# make strict-antenna on the layout of commit 09323f2), and repair_antennas only repairs nets that check_antennas
# finds over the limit, whatever its -ratio_margin. This session therefore holds the metal layers to 180, 90% of
# the limit, from before the checker's first use, since the checker keeps the rules that it first read. The limit
# of 200 is set back before the database is written.
set ::antenna_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] && [[$layer getDefaultAntennaRule] getCAR] == 200} {
    [$layer getDefaultAntennaRule] setCAR 180
    lappend ::antenna_layers $layer
  }
}
puts "eco: cumulative antenna limit held to 180 on [llength $::antenna_layers] layers in this session"

# Read sign-off's parasitics, one file a corner
# Sign-off extracts the slow corner with maximum RC and the fast one with minimum RC, about 11% from the flow's
# nominal extraction, so the round reads its files to judge each corner as sign-off does.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Keep repair off the stream ports
# With both corners loaded, out_clk takes the slow corner's latency at the fast one, and repair then chases
# misses that sign-off, one corner at a time, does not have. The exception lives in this session only.
set_false_path -to [get_ports {out_data* out_valid out_last}]

# Start an incremental global route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Record every instance as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Set a mode by its test_mode code
# The four modes differ in test_mode and scan_en for hold. In scan mode the clock muxes hand the ring
# registers to adc_clk, so the capture paths between the two domains are timed as one clock, and the ring
# pins are timed against adc_clk too. The session keeps the 10 ns period, so the ring pins get a quarter of
# it, as they get 10 of the 40 ns in scan; the other modes get back the functional budget on ring_clk. As in the scan constraints, the link check's and the BIST's clock
# gates are held open in scan, since the timer reads GATE = 0 as a shut gate even when SCE opens it.
proc set_mode {mode} {
  set codes {func {0 0} link {0 1} bist {1 0} scan {1 1}}
  lassign [dict get $codes $mode] high low
  foreach port {test_mode[0] test_mode[1] scan_en} {
    unset_case_analysis [get_ports $port]
  }
  set_case_analysis $low [get_ports {test_mode[0]}]
  set_case_analysis $high [get_ports {test_mode[1]}]
  set gates [get_pins {u_core.u_ingest.u_link_gate.u_cell/GATE u_core.u_bist_gate.u_cell/GATE}]
  unset_case_analysis $gates
  set inputs [get_ports {ring_din ring_frame}]
  set outputs [get_ports ring_dout]
  if {$mode ne "scan"} {
    set_case_analysis 0 [get_ports scan_en]
    set clock ring_clk
    set budget 25.0
  } else {
    set_case_analysis 1 $gates
    set clock adc_clk
    set budget 2.5
    # The session's constraints are the functional ones, which give scan_en no input delay, so its paths are
    # timed here with the scan inputs' budget, as the scan constraints time them
    set_input_delay -clock adc_clk -max $budget [get_ports scan_en]
    set_input_delay -clock adc_clk -min 0.0 [get_ports scan_en]
  }
  set_input_delay -clock $clock -max $budget $inputs
  set_input_delay -clock $clock -min 0.0 $inputs
  set_output_delay -clock $clock -max $budget $outputs
  set_output_delay -clock $clock -min 0.0 $outputs
  puts "eco: mode $mode"
}

# Report the routed database's slack, one corner and mode at a time, to set beside sign-off's
proc report_corners {label mode} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
      puts [format "eco: %s %s %s %s slack %.3f" $label $mode $corner $delay [get_property $path slack]]
    }
  }
}

# Report the slack of the routed database in every mode
foreach mode {func link bist scan} {
  set_mode $mode
  report_corners routed $mode
}

# Balance the clock gates' branches on sign-off's parasitics
# The tree step moves each gate's clock input up the tree by placement estimates. In run signoff-11 the
# arithmetic gate's 272 registers came 0.38 ns after the other adc_clk registers, which took the skew to
# 0.69 ns at slow. A branch that still misses the mean by over 0.15 ns has its gate's clock input moved to the
# net of the tree above it whose arrival corrects it best, before any repair, so that hold is repaired against
# the new arrivals.
proc gate_branch_pins {driver} {
  set pins {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $load] liberty_cell]
    if {[get_property $load is_register_clock]} {
      lappend pins $load
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend pins {*}[gate_branch_pins [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : "none"}]
}
set ::moved_nets {}
foreach mode {func link bist} {
  set_mode $mode
  report_worst_slack -max
  set ungated [mean_arrival [gate_branch_pins [get_pins adc_clk_tap/X]]]
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set gate_name [get_full_name $gate]
    set branch [mean_arrival [gate_branch_pins [get_pins $gate_name/GCLK]]]
    if {$branch eq "none"} continue
    set late [expr {$branch - $ungated}]
    puts [format "eco: %s clock gate %s branch %+.3f ns from the ungated mean %.3f ns" $mode $gate_name $late $ungated]
    if {abs($late) <= 0.15} continue
    set clock_pin [get_pins $gate_name/CLK]
    set target [expr {[get_property $clock_pin arrival_max_rise] - $late}]
    set best {}
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    while {$driver ne "" && [get_property [get_property [get_cells -of_objects $driver] liberty_cell] is_buffer]} {
      set error [expr {abs([get_property $driver arrival_max_rise] - $target)}]
      if {$best eq {} || $error < [lindex $best 0]} {
        set best [list $error [get_full_name [get_nets -of_objects $driver]]]
      }
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    set old_net [[sta::sta_to_db_pin $clock_pin] getNet]
    set new_net [$block findNet [lindex $best 1]]
    if {$best eq {} || $new_net eq $old_net} continue
    set iterm [[$block findInst $gate_name] findITerm CLK]
    $iterm disconnect
    $iterm connect $new_net
    lappend ::moved_nets $old_net $new_net
    puts "eco: clock gate $gate_name clock input moved from [$old_net getName] to [$new_net getName]"
  }
}

# End every scan chain on a register with a reset
# The scan outputs carry the chain tails in scan mode, so a tail without a reset (a memory's read register) leaves
# its pad unknown after reset until the first shift, as the four-state simulation of run signoff-11 showed on two
# chains. A reset register of the tail's clock branch moves from its place to the chain's end, which
# changes three nets, before the hold repair below. Of the chain's reset registers on that branch the one
# nearest the tail is taken.
proc scan_driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  return [[$net getFirstOutput] getInst]
}
proc scan_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Return the scan cell that a load pin of a flop's output leads to through buffers, or NULL
proc scan_follow {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
    return $inst
  }
  if {![scan_is_buffer $inst] || [$inst getFirstOutput] eq "NULL" || [[$inst getFirstOutput] getNet] eq "NULL"} {
    return NULL
  }
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set found [scan_follow $load]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Return the load pin on a flop's output that leads to the next scan cell, or NULL at a chain's end
proc scan_next_pin {flop} {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [scan_follow $iterm] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc scan_next {flop} {
  set iterm [scan_next_pin $flop]
  return [expr {$iterm eq "NULL" ? "NULL" : [scan_follow $iterm]}]
}
proc scan_previous {flop} {
  set driver [scan_driver_inst [$flop findITerm SCD]]
  while {$driver ne "NULL" && [scan_is_buffer $driver]} {
    set driver [scan_driver_inst [$driver findITerm A]]
  }
  return $driver
}
proc scan_has_reset {flop} {
  set driver [scan_driver_inst [$flop findITerm RESET_B]]
  return [expr {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]}]
}
proc scan_branch {flop} {
  set driver [scan_driver_inst [$flop findITerm CLK]]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set driver [scan_driver_inst [$driver findITerm A]]
  }
  return $driver
}
proc scan_movable {flop} {
  set name [$flop getName]
  return [expr {[string match sg13g2_sdf* [[$flop getMaster] getName]] && ![string match spare_* $name] &&
                ![string match {*.first$_*} $name] && ![string match {*.second$_*} $name] && [scan_has_reset $flop]}]
}
foreach port {st_busy st_link_fault st_bist_done st_bist_fail} {
  set frontier [list [[[[$block findInst u_pad_$port] findITerm c2p] getNet] getFirstOutput]]
  set tail NULL
  for {set depth 0} {$depth < 5 && $tail eq "NULL"} {incr depth} {
    set next_frontier {}
    foreach iterm $frontier {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set driver [scan_driver_inst $input]
        if {$driver eq "NULL"} continue
        if {[string match sg13g2_sdf* [[$driver getMaster] getName]] && [scan_next $driver] eq "NULL"} {
          set tail $driver
          set mux_pin $input
          break
        }
        lappend next_frontier [[$input getNet] getFirstOutput]
      }
      if {$tail ne "NULL"} break
    }
    set frontier $next_frontier
  }
  if {$tail eq "NULL"} {
    utl::error ECO 4 "no chain tail found behind $port"
  }
  if {[scan_has_reset $tail]} {
    puts "eco: chain to $port ends on [$tail getName], which has a reset"
    continue
  }
  set branch [scan_branch $tail]
  lassign [$tail getLocation] tail_x tail_y
  set candidate [scan_previous $tail]
  set moved NULL
  set nearest -1
  while {$candidate ne "NULL" && [string match sg13g2_sdf* [[$candidate getMaster] getName]]} {
    set before [scan_previous $candidate]
    set after [scan_next $candidate]
    if {[scan_movable $candidate] && [scan_branch $candidate] eq $branch && $before ne "NULL" &&
        [string match sg13g2_sdf* [[$before getMaster] getName]] && $after ne "NULL" &&
        [string match sg13g2_sdf* [[$after getMaster] getName]]} {
      lassign [$candidate getLocation] x y
      set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set moved $candidate
      }
    }
    set candidate $before
  }
  if {$moved eq "NULL"} {
    utl::error ECO 5 "no register with a reset found in the chain of [$tail getName] to $port"
  }
  set moved_input [[$moved findITerm SCD] getNet]
  set moved_output [[$moved findITerm Q] getNet]
  set tail_output [[$tail findITerm Q] getNet]
  set after_scan [scan_next_pin $moved]
  $after_scan disconnect
  $after_scan connect $moved_input
  [$moved findITerm SCD] disconnect
  [$moved findITerm SCD] connect $tail_output
  $mux_pin disconnect
  $mux_pin connect $moved_output
  lappend ::moved_nets $moved_input $moved_output $tail_output
  puts [format "eco: chain to %s ended on %s without a reset, now on %s, %.1f um from it" $port [$tail getName] \
    [$moved getName] [expr {$nearest / 1000.0}]]
}

# Give the ring side's core reset synchronizer a copy of the reset mux
# The release reached the synchronizer's first flop through the mux that drives the whole core reset tree and
# three of the tree's buffers, 4.547 ns after the adc_clk edge at slow in run signoff-15, past the interface's
# 4 ns band. A copy of the mux, beside it and with the same inputs, drives the flop alone.
set sync_cells [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" {u_core.u_ring_if.u_core_reset.first$*}]
if {[llength $sync_cells] != 1} {
  utl::error ECO 6 "found [llength $sync_cells] first flops of the ring side's core reset synchronizer"
}
set sync [sta::sta_to_db_inst $sync_cells]
set sync_input [$sync findITerm D]
set release_leaf [$sync_input getNet]
set release_mux [scan_driver_inst $sync_input]
while {$release_mux ne "NULL" && [string match sg13g2_buf_* [[$release_mux getMaster] getName]]} {
  set release_mux [scan_driver_inst [$release_mux findITerm A]]
}
if {$release_mux eq "NULL" || [[[$release_mux findITerm X] getNet] getName] ne "u_core.core_reset_n"} {
  utl::error ECO 7 "the ring side's core reset synchronizer is not reached from the mux of u_core.core_reset_n"
}
set release_copy [odb::dbInst_create $block [$release_mux getMaster] ring_release_mux]
foreach iterm [$release_mux getITerms] {
  if {[$iterm isInputSignal]} {
    [$release_copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
}
set release_net [odb::dbNet_create $block ring_release]
[$release_copy findITerm X] connect $release_net
$sync_input disconnect
$sync_input connect $release_net
$release_copy setLocation {*}[$release_mux getLocation]
$release_copy setPlacementStatus PLACED
lappend ::moved_nets $release_leaf
puts "eco: ring_release_mux copies [$release_mux getName] for [$sync getName]"

# Upsize cells on paths that miss setup
# Sizing only, since buffering needs trees that the incremental global route does not give for routed nets.
# The margin covers the wires of resized and new cells, which this session only estimates, and the fill's
# coupling, which no extraction here sees.
set_mode func
repair_timing -setup -setup_margin 0.15 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# Strengthen the drivers of long nets
# The density fill couples to long nets, and in run signoff-17 its largest losses lay on nets of the read
# multiplexer that buffers of size 1 and 2 drive. Every driver of a net over 150 fF at slow gets its next size,
# where it has one. A driver at its largest size is left alone, since a split buffer would be weaker.
set slow_scene [sta::find_scene slow]
set strengthened 0
foreach net [get_nets -hierarchical *] {
  if {[$net capacitance $slow_scene max] <= 150e-15} continue
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [$db_net getFirstOutput] eq "NULL"} continue
  set driver [[$db_net getFirstOutput] getInst]
  if {[$driver isDoNotTouch] || [string match u_pad_* [$driver getName]] || [string match spare_* [$driver getName]] ||
      ![regexp {^(sg13g2_\w+)_(\d+)$} [[$driver getMaster] getName] -> family drive]} continue
  foreach stronger {2 4 8 16} {
    set master [[ord::get_db] findMaster ${family}_$stronger]
    if {$stronger > $drive && $master ne "NULL"} {
      $driver swapMaster $master
      incr strengthened
      break
    }
  }
}
puts "eco: $strengthened drivers of long nets strengthened"

# Upsize the drivers of pins over their slew or capacitance limit
# The resizer below sees placement estimates only, which fell short on a few routed nets, so the drivers
# of the pins that the extracted parasitics put over a limit are upsized first. The pads' board side is
# left alone, and so are the ports. A stronger driver loads the net before it more, so the check runs again
# until no pin is over. It uses 2.38 ns in place of the cells' 2.507 ns slew limit, since the changed nets
# are routed again after it.
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && ![string match u_pad_*/pad $name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
proc upsize_driver {pin_name} {
  if {[string match u_pad_* $pin_name]} {
    return 0
  }
  # Find the instance through the timer, since the database escapes the brackets of register names
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "eco: no pin $pin_name to upsize"
    return 0
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  set driver [[$net getFirstOutput] getInst]
  if {[$driver isDoNotTouch] || [string match spare_* [$driver getName]] ||
      ![regexp {^(sg13g2_\w+)_(\d+)$} [[$driver getMaster] getName] -> family drive]} {
    return 0
  }
  foreach stronger {2 4 8 16} {
    set master [[ord::get_db] findMaster ${family}_$stronger]
    if {$stronger > $drive && $master ne "NULL"} {
      puts "eco: [$driver getName] [[$driver getMaster] getName] -> ${family}_$stronger for $pin_name"
      $driver swapMaster $master
      return 1
    }
  }

  # Split the net with a buffer where the driver has no stronger size
  # A nand4_1 drove 520 um to its load at 2.71 ns of slew at slow, over the 2.51 ns limit. The buffer stands
  # halfway between the driver and the loads' centre, so each part carries about half the wire.
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==input"]
  set sum_x 0
  set sum_y 0
  foreach load_iterm [$net getITerms] {
    if {[$load_iterm isInputSignal]} {
      lassign [$load_iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $loads] == 0 || [dict exists $::split_nets [$net getName]] } {
    return 0
  }
  dict set ::split_nets [$net getName] 1
  lassign [$driver getLocation] driver_x driver_y
  set name eco_split_[dict size $::split_nets]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name ${name}_out \
    -net [get_nets -of_objects [get_pins $pin_name]] -load_pins $loads]]
  if {$::rename_splits} {
    $buffer rename $name
  } else {
    set name [$buffer getName]
  }
  $buffer setLocation [expr {($driver_x + $sum_x / [llength $loads]) / 2}] [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "eco: $name sg13g2_buf_4 splits [$net getName] for $pin_name"
  return 1
}
# Return the memory input pins over 0.55 ns of slew
# The memories' inputs allow 0.595 ns of slew at slow, and a routed net to one with its diode read 0.596 ns at
# sign-off where this session read it under the limit (run signoff-22), so their drivers are upsized from 0.55 ns.
proc memory_slew_violators {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet "[$inst getName]/*"] {
      if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > 0.55} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}
set ::split_nets [dict create]
set ::rename_splits 1
# The capacitance check uses 285 fF in place of the cells' 300 fF, to leave room for the fill's coupling.
set upsized 0
set_max_transition 2.38 [current_design]
set_max_capacitance 0.285 [current_design]
for {set pass 1} {$pass <= 6} {incr pass} {
  set pass_upsized 0
  foreach pin [limit_violators -max_slew] {
    incr pass_upsized [upsize_driver $pin]
  }
  foreach pin [limit_violators -max_capacitance] {
    incr pass_upsized [upsize_driver $pin]
  }
  foreach pin [memory_slew_violators] {
    incr pass_upsized [upsize_driver $pin]
  }
  puts "eco: pass $pass upsized $pass_upsized drivers"
  incr upsized $pass_upsized
  if {$pass_upsized == 0} break
}
set_max_capacitance 1000 [current_design]
set_max_transition 1000 [current_design]
puts "eco: $upsized drivers upsized"

# Repair slew and capacitance in functional mode
# The resizer cannot buffer a net from the incremental global route, whose routed nets have no guides,
# so it estimates wires from placement here. Routed nets came out up to a quarter over that estimate, so
# the margins are wide.
set_mode func
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30

# Move registers off long clock nets of the tree's upper levels
# The tree builder can hang a register on a net that also drives leaf buffers across the core, where its clock
# pin sees the slew of a long wire. Sign-off holds clock pins to 0.15 ns of slew at the typical corner, which this
# session does not load; there a pin comes to about 0.82 times its slew at slow. A register whose clock pin is
# over 0.16 ns at slow as this session estimates it, on a net that also drives a clock buffer, moves to the output
# net of the nearest such buffer with fewer than 8 loads, one buffer deeper, as its neighbours are. Clock gates and
# spare flops stay. Hold is repaired after it.
set_mode func
set clock_moves 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock] || [get_property $pin slew_max] <= 0.16} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match spare_* [[$iterm getInst] getName]]} continue
  set old_net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set best {}
  foreach load [$old_net getITerms] {
    set buffer [$load getInst]
    if {![$load isInputSignal] || ![string match clkbuf_* [$buffer getName]]} continue
    # The cells' fanout limit of 8 binds the clock buffers too
    set loads 0
    foreach sink [[[$buffer findITerm X] getNet] getITerms] {
      if {[$sink isInputSignal]} { incr loads }
    }
    if {$loads >= 8} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $buffer]
    }
  }
  if {$best eq {}} {
    puts "eco: [get_full_name $pin] has [format %.3f [get_property $pin slew_max]] ns of clock slew and no clock buffer on its net"
    continue
  }
  set new_net [[[lindex $best 1] findITerm X] getNet]
  puts "eco: [get_full_name $pin] ([format %.3f [get_property $pin slew_max]] ns) moved from [$old_net getName] to [$new_net getName]"
  $iterm disconnect
  $iterm connect $new_net
  lappend ::moved_nets $old_net $new_net
  incr clock_moves
}
puts "eco: $clock_moves registers moved off upper clock nets"

# Repair hold in every mode, after every change that speeds a path up
# Hold is repaired last, since the upsizing and buffering above speed data paths up: in run eco-13 it came first,
# and an upsized buffer took the worst hold endpoint at fast from the margin to +0.016 ns at sign-off. The
# parasitics are read again, so that every routed net has sign-off's extraction in place of the placement
# estimate; the nets that the resizer made or changed keep its estimate.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
foreach mode {func link bist scan} {
  set_mode $mode
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.1 -verbose
}
foreach mode {func link bist scan} {
  set_mode $mode
  report_corners repaired $mode
}

# Give the memories' pins their diodes
# A hold buffer before a memory input starts a new net to the pin, which needs a diode of its own.
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes

# Legalize only the new and resized cells
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] ||
      [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [dict size $changed] new or resized cells"

# Unroute every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::moved_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt

# Repair antennas on the detailed routes until no net is over the session's limit
# Each new route can break the rule again, so each repair is routed and checked again, up to eight times.
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}
proc repair_routed_antennas {} {
  set antenna_rounds 0
  while {[set violations [check_antennas]] > 0} {
    if {[incr antenna_rounds] > 8} {
      utl::error ECO 8 "antenna repair has not settled after eight rounds"
    }
    set diodes [diode_count]
    repair_antennas -iterations 5 -ratio_margin 30
    puts "eco: antenna round $antenna_rounds: $violations violations, [expr {[diode_count] - $diodes}] diodes added"
    detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt
  }
  puts "eco: antenna repair settled after $antenna_rounds rounds: no net over the session's limit"
}
repair_routed_antennas

# Judge slew on the extracted routes and repair what comes near a limit
# The limits above are judged on sign-off's extraction of the database that the round starts from, and on
# estimates for the nets that it changes. The nets that it routes again can come out longer: a memory input read
# 0.5961 ns against 0.5952 ns (run signoff-22) and a logic pin 2.534 ns against 2.507 ns (run signoff-23) at
# sign-off. The round now extracts the routed design with the platform's rules, nominal, where that logic pin
# read 2.273 ns against sign-off's 2.534 ns at slow. It upsizes the driver of every pin over 85% of its slew limit
# at slow (2.13 ns for the cells, 0.506 ns for the memories' inputs), or splits the net with a buffer where the
# driver has no stronger size. The changed nets are routed again and their antennas repaired, up to three times.
proc record_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
# Where a driver has no stronger size, these rounds split its net too. Once the detailed router has run in this
# session it knows each new instance by the name that insert_buffer gave it (DRT-0297 on a renamed one), so a
# split buffer here keeps that name.
set ::rename_splits 0
# The extraction runs in a session of its own on a copy of the database, since extract_parasitics rewrites the
# wires that it reads and drops the router's minimum-area patches (9,478 minimum-area and spacing markers in
# sign-off's routing check of commit 09323f2's layout).
set spef_file $::env(RESULTS_DIR)/7_eco_extracted.spef
set extract_db $::env(RESULTS_DIR)/7_eco_extract.odb
for {set limit_round 1} {$limit_round <= 3} {incr limit_round} {
  write_db $extract_db
  exec env EXTRACT_DB=$extract_db EXTRACT_SPEF=$spef_file $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) [file join $::eco_dir extract_routes.tcl] >@ stdout 2>@ stderr
  file delete $extract_db
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
  set_mode func
  set before [record_places]
  global_route -start_incremental
  set_max_transition 2.13 [current_design]
  set pins [limit_violators -max_slew]
  set_max_transition 1000 [current_design]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet "[$inst getName]/*"] {
      if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > 0.506} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  set changed 0
  foreach pin [lsort -unique $pins] {
    incr changed [upsize_driver $pin]
  }
  puts "eco: limit round $limit_round on the extracted routes: [llength [lsort -unique $pins]] pins near a slew limit, $changed drivers changed"
  if {$changed == 0} {
    global_route -end_incremental
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt
  repair_routed_antennas
}
if {![design_is_routed]} {
  utl::error ECO 2 "the design has unrouted nets after the round"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)

# Connect every supply pin
source [file join [file dirname [info script]] supplies.tcl]
connect_supplies eco

# Drop the routing keep-outs beside the TopMetal2 supply shapes
set dropped 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "eco: $dropped TopMetal2 keep-outs dropped"

# Lock the spare cells again
# The resizer at global route can upsize a spare flop for its long scan net and power recovery size it back,
# which leaves it PLACED in its place. Nothing after this round may move a spare.
set relocked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
    incr relocked
  }
}
puts "eco: $relocked spare cells locked again"

# Set the technology's cumulative antenna limit back before the database is written
foreach layer $::antenna_layers {
  [$layer getDefaultAntennaRule] setCAR 200
}

# Write the database for the final report and the layout
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

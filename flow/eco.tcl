# Timing round on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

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

# Upsize cells on paths that miss setup
# Sizing only, since buffering needs trees that the incremental global route does not give for routed nets.
# The margin covers the wires of resized and new cells, which this session only estimates, and the fill's
# coupling, which no extraction here sees.
set_mode func
repair_timing -setup -setup_margin 0.15 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# Upsize the drivers of pins over their slew or capacitance limit
# The resizer below sees placement estimates only, which fell short on a few routed nets, so the drivers
# of the pins that the extracted parasitics put over a limit are upsized first. The pads' board side is
# left alone.
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && ![string match u_pad_*/pad $name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
proc upsize_driver {pin_name} {
  if {[string match u_pad_* $pin_name]} {
    return 0
  }
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  set driver [[$net getFirstOutput] getInst]
  if {[$driver isDoNotTouch] ||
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
  if {[llength $loads] == 0 || [dict exists $::split_nets [$net getName]]} {
    return 0
  }
  dict set ::split_nets [$net getName] 1
  lassign [$driver getLocation] driver_x driver_y
  set name eco_split_[dict size $::split_nets]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name ${name}_out \
    -net [get_nets -of_objects [get_pins $pin_name]] -load_pins $loads]]
  $buffer rename $name
  $buffer setLocation [expr {($driver_x + $sum_x / [llength $loads]) / 2}] [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "eco: $name sg13g2_buf_4 splits [$net getName] for $pin_name"
  return 1
}
set ::split_nets [dict create]
# The capacitance check uses 285 fF in place of the cells' 300 fF, to leave room for the fill's coupling.
set upsized 0
foreach pin [limit_violators -max_slew] {
  incr upsized [upsize_driver $pin]
}
set_max_capacitance 0.285 [current_design]
foreach pin [limit_violators -max_capacitance] {
  incr upsized [upsize_driver $pin]
}
set_max_capacitance 1000 [current_design]
puts "eco: $upsized drivers upsized"

# Repair slew and capacitance in functional mode
# The resizer cannot buffer a net from the incremental global route, whose routed nets have no guides,
# so it estimates wires from placement here. Routed nets came out up to a quarter over that estimate, so
# the margins are wide.
set_mode func
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30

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
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt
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

# Write the database for the final report and the layout
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

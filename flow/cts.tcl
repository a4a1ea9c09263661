# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Snap a point in um to the site and row grid, returning database units
proc snap_to_row {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round(0.48 * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  set x [expr {[$core xMin] + int((round($x * $dbu) - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + int((round($y * $dbu) - [$core yMin]) / $row) * $row}]
  return [list $x $y]
}

proc place_at {inst x y} {
  set db_inst [[ord::get_db_block] findInst $inst]
  $db_inst setLocation {*}[snap_to_row $x $y]
  $db_inst setPlacementStatus PLACED
}

# Return the net on a pad pin
proc pad_net {pad pin} {
  return [[[ord::get_db_block] findITerm $pad/$pin] getNet]
}

# Insert a buffer under a fixed name, returning the database instance
# insert_buffer appends a number to the names it is given, so the cell and its output net are renamed.
proc insert_named {cell name args} {
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -buffer_name $name -net_name ${name}_out {*}$args]]
  $inst rename $name
  [[$inst getFirstOutput] getNet] rename ${name}_out
  return $inst
}

# Chain cells ahead of the given load pins, the first one nearest the driver
proc insert_chain {cells prefix x y load_pins} {
  set index 0
  foreach cell $cells {
    if {[llength $load_pins] > 1} {
      insert_named $cell ${prefix}_$index -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins
    } else {
      insert_named $cell ${prefix}_$index -load_pins $load_pins
    }
    place_at ${prefix}_$index [expr {$x + 6.0 * $index}] $y
    incr index
  }
}

# Restore the forwarded clock driver
# Floorplan's buffer removal strips the clock_forward cell, so it is put back under its own name between
# the clock and the out_clk pad. Marked as a netlist cell, it is a sink to the tree builder, which
# otherwise takes it for a tree buffer of its own and leaves the whole clock net unbuilt.
set forward u_core.u_clock_forward.u_cell
set clock_net [pad_net u_pad_adc_clk p2c]
if {[$block findInst $forward] eq "NULL"} {
  set forward_inst [insert_named sg13g2_buf_8 $forward -load_pins [get_pins u_pad_out_clk/c2p]]
  [[$forward_inst getFirstOutput] getNet] rename out_clk_core
  $forward_inst setSourceType NETLIST
}

# Find the stream output registers
set stream_ports {}
foreach pad [$block getInsts] {
  if {[string match {u_pad_out_*} [$pad getName]] && [$pad getName] ne "u_pad_out_clk"} {
    lappend stream_ports [$pad getName]
  }
}
set stream_ports [lsort -dictionary $stream_ports]
set stream_registers {}
set stream_buffers [dict create]
foreach pad $stream_ports {
  set driver [[pad_net $pad c2p] getFirstOutput]

  # Look through placement repair buffers between the register and the pad
  # They are kept, and moved beside the register below: left where placement put them, they
  # stretched a register's output over several hundred um and cost up to 2 ns at slow.
  while {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    dict lappend stream_buffers $pad [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 910 "$pad is not driven by a register"
  }
  lappend stream_registers [[$driver getInst] getName]
}
puts "stream registers: [llength $stream_registers]"

# Find the capture channel's east mouth
# The channel is the widest vertical gap between memories that share the column's east edge.
set column_east 0
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set east_memories [lsort -integer -index 1 [lmap inst $memories {
  set box [$inst getBBox]
  if {[$box xMax] < $column_east - 1000} continue
  list $inst [$box yMin] [$box yMax]
}]]
set mouth_bottom 0
set mouth_top 0
for {set k 1} {$k < [llength $east_memories]} {incr k} {
  set gap_bottom [lindex $east_memories [expr {$k - 1}] 2]
  set gap_top [lindex $east_memories $k 1]
  set name [[lindex $east_memories $k 0] getName]
  if {[string match *capture* $name] && $gap_top - $gap_bottom > $mouth_top - $mouth_bottom} {
    set mouth_bottom $gap_bottom
    set mouth_top $gap_top
  }
}
set mouth_x [expr {double($column_east) / $dbu}]
set mouth_y [expr {($mouth_bottom + $mouth_top) / 2.0 / $dbu}]
puts "capture channel east mouth at [format %.1f $mouth_x] [format %.1f $mouth_y]"

# Gather the stream registers and clock_forward at the mouth
# Three columns west of the column edge, clock_forward in the middle, so that the tree gives them one leaf.
set column 0
set row 0
foreach inst $stream_registers {
  place_at $inst [expr {$mouth_x - 66.0 + 21.0 * $column}] [expr {$mouth_y - 15.0 + 3.78 * $row}]
  incr column
  if {$column == 3} {
    set column 0
    incr row
  }
}
place_at $forward [expr {$mouth_x - 45.0}] [expr {$mouth_y - 18.78}]

# Delay each stream output for hold against out_clk
# Five delay cells after each register, then a driver for the strip to the pad. At fast a falling 16 mA pad
# leads the rising 30 mA out_clk pad by about 1 ns, so the chain is sized there and gives about 2.9 ns at
# slow. The chains sit in the east strip at the mouth and are kept from repair.
set stream_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
                  sg13g2_dlygate4sd3_1 sg13g2_buf_4}
set bit 0
foreach pad $stream_ports register $stream_registers {
  set port [string range $pad 6 end]
  set y [expr {$mouth_y - 34.0 + 3.78 * $bit}]
  insert_chain $stream_delay ${port}_hold [expr {$mouth_x + 12.0}] $y [get_pins $pad/c2p]
  set k 0
  foreach buffer [lreverse [expr {[dict exists $stream_buffers $pad] ? [dict get $stream_buffers $pad] : {}}]] {
    place_at [$buffer getName] [expr {$mouth_x - 2.0 + 6.0 * $k}] $y
    incr k
  }
  for {set k 0} {$k < [llength $stream_delay]} {incr k} {
    set_dont_touch [get_cells ${port}_hold_$k]
    set_dont_touch [get_nets ${port}_hold_${k}_out]
  }

  # Move the register's other loads behind a buffer of their own
  # The scan chain was stitched before the registers moved to the mouth, so the next scan cell and any other
  # reader lie far off. Left on the register's output they cost up to 1.4 ns at slow ahead of the pad.
  set buffers [expr {[dict exists $stream_buffers $pad] ? [dict get $stream_buffers $pad] : {}}]
  set path_load [expr {[llength $buffers] ? [lindex $buffers end] : [$block findInst ${port}_hold_0]}]
  set register_inst [$block findInst $register]
  set output [[$register_inst findITerm Q] getNet]
  set others {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $path_load} {
      lappend others $iterm
    }
  }
  if {[llength $others] > 0} {
    set fanout [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${port}_fanout]
    set fanout_net [odb::dbNet_create $block ${port}_fanout_out]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $fanout_net
    }
    [$fanout findITerm A] connect $output
    [$fanout findITerm X] connect $fanout_net
    lassign [$register_inst getLocation] register_x register_y
    place_at ${port}_fanout [expr {double($register_x) / $dbu}] [expr {double($register_y) / $dbu + 3.78}]
  }
  incr bit
}

# Delay the ADC and ring inputs for hold at slow
# The minimum input delay is fixed off chip while the tree's insertion grows at slow, so each input takes
# about 2.4 ns at slow ahead of its loads, placed beside them.
set input_delay [lrepeat 4 sg13g2_dlygate4sd3_1]
set input_pads {}
foreach pad [$block getInsts] {
  if {[regexp {^u_pad_(adc_data_[0-9]+|ring_din|ring_frame)$} [$pad getName] -> port]} {
    lappend input_pads [list [$pad getName] $port $input_delay]
  }
}

# Delay scan_en ahead of its whole tree
# With no minimum input delay against about 1.1 ns of insertion at fast, the short branches of the scan enable
# tree miss shift hold by up to 0.3 ns after routing. Two cells add about 0.5 ns at fast, and shift has a
# 40 ns period to absorb the 1.1 ns they add at slow.
lappend input_pads [list u_pad_scan_en scan_en [lrepeat 2 sg13g2_dlygate4sd3_1]]

foreach entry $input_pads {
  lassign $entry pad port cells
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pad/p2c]] -filter "direction==input"]
  set x 0
  set y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $loads]
  insert_chain $cells ${port}_hold [expr {double($x) / $count / $dbu - 12.0}] \
    [expr {double($y) / $count / $dbu - 4.0}] $loads
}
puts "input hold chains: [llength $input_pads]"

# Build the adc_clk trunk
# The pad drives a buffer inside the core corner, a second one halfway, and a tap buffer at the centroid of
# the clock's sinks, which becomes the tree's root. Single-load nets get no tree of their own, and the
# buffers are marked as netlist cells, since the tree builder skips a net driven by a tree buffer. Each
# buffer goes in at the pad, so the tap comes first.
set sum_x 0
set sum_y 0
set sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found px py
    set sum_x [expr {$sum_x + $px}]
    set sum_y [expr {$sum_y + $py}]
    incr sinks
  }
}
set centroid_x [expr {double($sum_x) / $sinks / $dbu}]
set centroid_y [expr {double($sum_y) / $sinks / $dbu}]
set entry_x [expr {double([$core xMin]) / $dbu + 100.0}]
set entry_y [expr {double([$core yMin]) / $dbu + 100.0}]
set trunk [list \
  [list adc_clk_trunk_0 $entry_x $entry_y] \
  [list adc_clk_trunk_1 [expr {($entry_x + $centroid_x) / 2.0}] [expr {($entry_y + $centroid_y) / 2.0}]] \
  [list adc_clk_tap $centroid_x $centroid_y]]
foreach stage [lreverse $trunk] {
  lassign $stage name x y
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_adc_clk/p2c]] -filter "direction==input"]
  if {[llength $loads] > 1} {
    set net [get_nets -of_objects [lindex $loads 0]]
    set inst [insert_named sg13g2_buf_16 $name -net $net -load_pins $loads]
  } else {
    set inst [insert_named sg13g2_buf_16 $name -load_pins $loads]
  }
  place_at $name $x $y
  $inst setSourceType NETLIST
  [[$inst getFirstOutput] getNet] setSigType CLOCK
  puts "trunk buffer $name at [format %.1f $x] [format %.1f $y]"
}
puts "adc_clk sinks: $sinks, centroid [format %.1f $centroid_x] [format %.1f $centroid_y]"

# Keep repair off the stream ports until the tree is repaired
# With both corners loaded, out_clk takes the slow corner's latency at the fast one, and repair then chases
# hold misses of several ns that single-corner timing does not have.
set_false_path -to [get_ports {out_data* out_valid out_last}]

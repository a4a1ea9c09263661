# Floorplan and scan check

set database $::env(CHECK_DB)
set config_file $::env(PD_CONFIG)
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set failed_items {}

# Report one check
proc check {name passed detail} {
  global failures failed_items
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
    if {$name ni $failed_items} {
      lappend failed_items $name
    }
  }
}

# Tell whether a negative test is asked for
proc enabled {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" && $::env($name) ne "0"}]
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Read one setting from the flow configuration
proc setting {name} {
  global config_file
  set text [read [open $config_file]]
  if {![regexp -line "^(?:export\\s+)?$name\\s*:?=\\s*(.*)\$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

# Move a memory for the negative test
if {[enabled CHECK_MOVE_MACRO]} {
  foreach inst [$block getInsts] {
    if {[string match *u_capture_ram_1?u_macro [$inst getName]]} {
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setOrient R90
      $inst setLocation [expr {[lindex $location 0] - 30000}] [lindex $location 1]
      puts "negative test: [$inst getName] moved 30 um west and turned R90"
    }
  }
}

# Shrink the core for the negative test
# Only the west edge moves, since the memory column and the north strip are measured from the other edges and
# the supply ring's via stacks lie just outside the core.
if {[enabled CHECK_SHRINK_CORE]} {
  set core [$block getCoreArea]
  set shrunk [odb::Rect]
  $shrunk init [expr {[$core xMin] + int(100 * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
  $block setCoreArea $shrunk
  puts "negative test: core shrunk by 100 um from the west"
}

# Add a TopMetal2 line beside a strap for the negative test
# The line is 2 um wide and 100 um long, 2 um from the strap nearest the core centre.
if {[enabled CHECK_CLOSE_STRAP]} {
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set top_metal_2 [[[ord::get_db] getTech] findLayer TopMetal2]
  set strap ""
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal_2 || [$box getDY] <= 5 * $dbu ||
            [$box xMin] > $middle_x - 100 * $dbu || [$box xMax] < $middle_x + 100 * $dbu} {
          continue
        }
        if {$strap eq "" || abs([$box yMin] - $middle_y) < abs([lindex $strap 1 1] - $middle_y)} {
          set strap [list $swire [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }
  if {$strap eq ""} {
    puts "negative test: no TopMetal2 strap crosses the core centre"
    exit 2
  }
  lassign $strap swire box
  set bottom [expr {[lindex $box 3] + int(2 * $dbu)}]
  odb::dbSBox_create $swire $top_metal_2 [expr {$middle_x - int(50 * $dbu)}] $bottom \
    [expr {$middle_x + int(50 * $dbu)}] [expr {$bottom + int(2 * $dbu)}] STRIPE
  puts [format "negative test: TopMetal2 line 2 x 100 um added 2 um above the strap at y %.1f um" \
    [um [lindex $box 1]]]
}

puts "checking $database"

# Tell a routed database from a placed one
# Signal wires mark a routed database. A stage given by the make target must agree with them.
set routed_nets 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set stage [expr {$routed_nets > 0 ? "routed" : "placed"}]
set stage_detail "$stage, $routed_nets of $signal_nets signal nets with wires"
if {[info exists ::env(CHECK_STAGE)]} {
  check stage [expr {$::env(CHECK_STAGE) eq $stage}] "$stage_detail (expected $::env(CHECK_STAGE))"
} else {
  check stage 1 $stage_detail
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
check outline [expr {$aspect <= 1.3}] \
  [format "die %.0f x %.0f um, core %.0f x %.0f um, aspect %.3f (limit 1.3)" \
    $die_width $die_height [um [$core dx]] [um [$core dy]] $aspect]

# Sort the instances
set memories {}
set pads {}
set cells {}
set bond_pads 0
set corners 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend memories $inst
  } elseif {[string match sg13g2_IOPad* $master_name]} {
    lappend pads $inst
  } elseif {[string match bondpad_* $master_name]} {
    incr bond_pads
  } elseif {$master_name eq "sg13g2_Corner"} {
    incr corners
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# Utilization of the core by cells and memories
# The routed design is held to 53% within 0.5 points. Between placement and routing the clock tree, the repair
# and hold buffers and the antenna diodes add about 2 points (51.0% placed, 53.1% routed in runs place-4 and
# signoff-4). Placement only predicts the routed figure, so a placed design is held to 51% within 1 point.
set fill_cells [setting FILL_CELLS]
set cell_area 0.0
set spare_area 0.0
set spare_count 0
set fill_count 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master getName] in $fill_cells} {
    incr fill_count
    continue
  }
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
set memory_area 0.0
foreach inst $memories {
  set box [$inst getBBox]
  set memory_area [expr {$memory_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $memory_area) / $core_area}]
set low [expr {$stage eq "routed" ? 52.5 : 50.0}]
set high [expr {$stage eq "routed" ? 53.5 : 52.0}]
check utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.2f%% (cells %.3f mm2 without %d fill, memories %.3f mm2, core %.3f mm2, %s bar %.1f to %.1f%%)" \
    $utilization [expr {$cell_area / 1e6}] $fill_count [expr {$memory_area / 1e6}] [expr {$core_area / 1e6}] \
    $stage $low $high]

# Report the spares' share
# The bar holds with the spares in. The figure without them is for comparison with release 1.2.
set bare_utilization [expr {100.0 * ($cell_area - $spare_area + $memory_area) / $core_area}]
puts [format "utilization without the spares: %.2f%% (%d spare cells, %.4f mm2)" \
  $bare_utilization $spare_count [expr {$spare_area / 1e6}]]

# Pad sides and order
set pinout {
  west  {adc_data_0 adc_data_1 adc_data_2 adc_data_3 adc_data_4 adc_data_5 adc_data_6 adc_data_7
         adc_data_8 adc_data_9 vdd_west vss_west adc_data_10 adc_data_11 adc_data_12 adc_data_13
         adc_data_14 adc_data_15 adc_data_16 adc_data_17 adc_data_18 iovdd_west iovss_west}
  south {adc_clk adc_data_19 adc_data_20 adc_data_21 adc_data_22 adc_data_23 adc_data_24 adc_data_25
         adc_data_26 adc_data_27 adc_data_28 adc_data_29 vdd_south vss_south adc_data_30 adc_data_31
         vdd_south_2 vss_south_2 iovdd_south iovss_south}
  east  {out_clk out_data_0 out_data_1 out_data_2 out_data_3 out_data_4 out_data_5 out_data_6
         out_data_7 out_data_8 out_data_9 vdd_east vss_east out_data_10 out_data_11 out_data_12
         out_data_13 out_data_14 out_data_15 out_valid out_last iovdd_east iovss_east}
  north {ring_clk ring_din ring_frame ring_dout ring_rst_n rst_n shot_t0 st_busy st_link_fault
         st_bist_done st_bist_fail vdd_north vss_north test_mode_1 test_mode_0 scan_en scan_in_3
         scan_in_2 scan_in_1 scan_in_0 vdd_north_2 vss_north_2 iovdd_north iovss_north}
}
set edge_of [dict create]
foreach pad $pads {
  set box [$pad getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  dict lappend edge_of $edge $pad
}
set expected_count 0
foreach {edge names} $pinout {
  incr expected_count [llength $names]
  set along [expr {$edge eq "west" || $edge eq "east" ? "y" : "x"}]
  set placed {}
  foreach pad [dict get $edge_of $edge] {
    set box [$pad getBBox]
    set position [expr {$along eq "x" ? [$box xMin] : [$box yMin]}]
    lappend placed [list $position [string range [$pad getName] 6 end] $pad]
  }
  set order [lmap item [lsort -integer -index 0 $placed] {lindex $item 1}]
  set in_order [expr {[join $order] eq [join $names]}]
  check "pad order $edge" $in_order [expr {$in_order ? "[llength $names] pads in pinout order" : "found $order"}]

  # Middle supply pair on the centre of its edge
  set pair {}
  foreach item $placed {
    if {[lindex $item 1] in [list vdd_$edge vss_$edge]} {
      set box [[lindex $item 2] getBBox]
      lappend pair [expr {$along eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set centre [expr {$along eq "x" ? ([$die xMin] + [$die xMax]) / 2.0 : ([$die yMin] + [$die yMax]) / 2.0}]
  if {[llength $pair] == 2} {
    set offset [um [expr {abs(([lindex $pair 0] + [lindex $pair 1]) / 2.0 - $centre)}]]
    check "middle pair $edge" [expr {$offset <= 10.0}] [format "%.1f um from the edge centre (limit 10)" $offset]
  } else {
    check "middle pair $edge" 0 "vdd_$edge or vss_$edge missing"
  }

  # Supply pads apart from their neighbours
  set sorted [lsort -integer -index 0 $placed]
  set abutting {}
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set low [lindex $sorted [expr {$i - 1}]]
    set high [lindex $sorted $i]
    set gap [expr {[lindex $high 0] - [lindex $low 0] - 80 * $dbu}]
    if {$gap < $dbu && ([string match *vdd* [lindex $low 1]] || [string match *vss* [lindex $low 1]] ||
        [string match *vdd* [lindex $high 1]] || [string match *vss* [lindex $high 1]])} {
      lappend abutting "[lindex $low 1]/[lindex $high 1]"
    }
  }
  check "supply pad fillers $edge" [expr {[llength $abutting] == 0}] \
    [expr {[llength $abutting] == 0 ? "no supply pad abuts another pad" : "abutting: $abutting"}]
}
check "pad count" [expr {[llength $pads] == $expected_count && $bond_pads == $expected_count && $corners == 4}] \
  "[llength $pads] pads, $bond_pads bond pads, $corners corners (expected $expected_count, $expected_count, 4)"

# Memory orientation
set expected_orient {
  u_window_ram_0 R0 u_window_ram_1 R0 u_capture_ram_0 R0 u_capture_ram_1 R0
  u_capture_ram_2 MX u_capture_ram_3 MX u_history_ram_0 R0 u_history_ram_1 R0 u_history_ram_2 MX
}
set memory_of [dict create]
foreach inst $memories {
  foreach {wrapper orient} $expected_orient {
    if {[string match *${wrapper}?u_macro [$inst getName]]} {
      dict set memory_of $wrapper $inst
      check "orientation $wrapper" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient] (expected $orient, pins on the bottom edge in the LEF)"
    }
  }
}
check "memory count" [expr {[dict size $memory_of] == 9 && [llength $memories] == 9}] "[llength $memories] memories found"

# East column and north strip
set column_right [expr {[$core xMax] - 60.0 * $dbu}]
foreach wrapper {u_window_ram_1 u_capture_ram_1 u_capture_ram_3 u_history_ram_1 u_history_ram_2} {
  if {![dict exists $memory_of $wrapper]} continue
  set box [[dict get $memory_of $wrapper] getBBox]
  set inset [um [expr {[$core xMax] - [$box xMax]}]]
  check "column $wrapper" [expr {$inset >= 59.0 && $inset <= 61.0}] [format "east edge %.1f um in from the core edge (expected 60)" $inset]
}
set column_order {u_window_ram_1 u_capture_ram_1 u_capture_ram_3 u_history_ram_1 u_history_ram_2}
set previous_bottom [$core yMax]
set ordered 1
foreach wrapper $column_order {
  if {![dict exists $memory_of $wrapper]} continue
  set box [[dict get $memory_of $wrapper] getBBox]
  if {[$box yMax] > $previous_bottom} {
    set ordered 0
  }
  set previous_bottom [$box yMin]
}
check "column order" $ordered "window, capture upper, capture lower, history 1, history 2 from north to south"
if {[dict exists $memory_of u_history_ram_0] && [dict exists $memory_of u_window_ram_0]} {
  set history_box [[dict get $memory_of u_history_ram_0] getBBox]
  set window_box [[dict get $memory_of u_window_ram_0] getBBox]
  check "north strip" [expr {[$history_box xMax] <= [$window_box xMin] && [$core yMax] - [$history_box yMax] < 10 * $dbu}] \
    "history 0 along the north edge, west of window 0"
}

# Channels between memories
# A channel that a pin edge faces needs 120 um, any other 40 um. Pins are on the
# bottom edge in R0 and on the top edge in MX.
foreach a $memories {
  set box_a [$a getBBox]
  foreach b $memories {
    if {$a eq $b} continue
    set box_b [$b getBBox]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      check "overlap" 0 "[$a getName] overlaps [$b getName]"
      continue
    }
    if {$overlap_y > 0 && [$box_b xMin] >= [$box_a xMax]} {
      set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
      if {$gap < 200} {
        check "channel" [expr {$gap >= 40.0}] [format "%.1f um between [$a getName] and [$b getName] (side edges, 40 needed)" $gap]
      }
    }
    if {$overlap_x > 0 && [$box_b yMin] >= [$box_a yMax]} {
      set gap [um [expr {[$box_b yMin] - [$box_a yMax]}]]
      set pins_face [expr {[$a getOrient] eq "MX" || [$b getOrient] eq "R0"}]
      set needed [expr {$pins_face ? 120.0 : 40.0}]
      if {$gap < 300} {
        check "channel" [expr {$gap >= $needed - 0.01}] \
          [format "%.1f um between [$a getName] and [$b getName] (%s, %.0f needed)" $gap \
            [expr {$pins_face ? "pins face it" : "no pins face it"}] $needed]
      }
    }
  }
  set inside [expr {[$box_a xMin] >= [$core xMin] && [$box_a xMax] <= [$core xMax] &&
                    [$box_a yMin] >= [$core yMin] && [$box_a yMax] <= [$core yMax]}]
  check "inside core [$a getName]" $inside "memory within the core area"
}

# Keep-outs around memories
set halo [expr {10.0 * $dbu}]
set blockages [$block getBlockages]
foreach inst $memories {
  set box [$inst getBBox]
  set covered 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
        [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  check "halo [$inst getName]" [expr {$covered && $intruders == 0}] \
    "blockage 10 um around the memory: [expr {$covered ? "present" : "missing"}], cells inside: $intruders"
}

# Cells in narrow gaps
set sliver_cells 0
foreach blockage $blockages {
  set area [$blockage getBBox]
  if {[$blockage isSoft]} continue
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$area xMin] && [$cell_box xMin] < [$area xMax] &&
        [$cell_box yMax] > [$area yMin] && [$cell_box yMin] < [$area yMax]} {
      incr sliver_cells
    }
  }
}
check "blockages" [expr {$sliver_cells == 0}] "[llength $blockages] blockages, $sliver_cells cells inside them"

# Routing layers
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
check "routing layers" [expr {$max_layer eq "TopMetal2" && $min_layer in {Metal1 Metal2}}] \
  "signal routing $min_layer to $max_layer (Metal1 to TopMetal2 allowed, TopMetal2 on top)"

# Scan flops
set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
check "scan flops" [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

# Tell whether a horizontal strap lies over a memory
# pdngen may run a memory strap a few microns past the macro edge into the blocked channel,
# so a strap counts as over the memory when nine tenths of its length lie over it.
proc over_memory {shape inst} {
  set memory_box [$inst getBBox]
  if {[$shape yMin] < [$memory_box yMin] || [$shape yMax] > [$memory_box yMax]} {
    return 0
  }
  set overlap [expr {min([$shape xMax], [$memory_box xMax]) - max([$shape xMin], [$memory_box xMin])}]
  return [expr {$overlap >= 0.9 * [$shape getDX]}]
}

# Supply shapes
set top_metal_2 [[[ord::get_db] getTech] findLayer TopMetal2]
set metal_5 [[[ord::get_db] getTech] findLayer Metal5]
set top_boxes {}
set ring_widths {}
set metal_5_outside 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq $top_metal_2} {
        lappend top_boxes $rect
      }
      if {[string match TopMetal* [$layer getName]] && max([$box getDX], [$box getDY]) > 1000 * $dbu} {
        lappend ring_widths [um [expr {min([$box getDX], [$box getDY])}]]
      }
      if {$layer eq $metal_5 && max([$box getDX], [$box getDY]) > 20 * $dbu} {
        set over_memory 0
        foreach inst $memories {
          if {[over_memory $box $inst]} {
            set over_memory 1
          }
        }
        set in_core [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                           [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
        if {$in_core && !$over_memory} {
          incr metal_5_outside
        }
      }
    }
  }
}
set ring_rails [lsort -real -decreasing $ring_widths]
set widest [lrange $ring_rails 0 7]
check "ring width" [expr {[llength $widest] == 8 && [lindex $widest end] >= 30.0}] \
  "narrowest of the eight ring rails [lindex $widest end] um (30 needed)"
check "metal 5 over cells" [expr {$metal_5_outside == 0}] "$metal_5_outside Metal5 supply straps over the cell rows"

# Memory supply straps
foreach inst $memories {
  set box [$inst getBBox]
  set straps [dict create VDD 0 VSS 0]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $metal_5 && [over_memory $shape $inst]} {
          dict incr straps $name
        }
      }
    }
  }
  check "memory grid [$inst getName]" [expr {[dict get $straps VDD] >= 2 && [dict get $straps VSS] >= 2}] \
    "Metal5 straps: [dict get $straps VDD] VDD, [dict get $straps VSS] VSS"
}

# TopMetal2 spacing between wide lines (TM2.bR)
# Lines wider than 5 um need 5 um to a neighbour that runs beside them for over 50 um.
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set spacing [expr {5.0 * $dbu}]
set violations {}
set count [llength $top_boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $top_boxes $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $top_boxes $j] bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$run_x > $run && $run_y < 0 && -$run_y < $spacing} {
      lappend violations [format "%.1f um apart at x %.0f y %.0f" [um [expr {-$run_y}]] [um $ax0] [um $ay0]]
    }
    if {$run_y > $run && $run_x < 0 && -$run_x < $spacing} {
      lappend violations [format "%.1f um apart at x %.0f y %.0f" [um [expr {-$run_x}]] [um $ax0] [um $ay0]]
    }
  }
}
check "TM2.bR" [expr {[llength $violations] == 0}] \
  "$count TopMetal2 supply shapes, [llength $violations] pairs too close [lrange $violations 0 4]"

# Supply connections
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins" [expr {[llength $floating] == 0}] "[llength $floating] supply pins on no net [lrange $floating 0 4]"

# Memory placement status and grid
set grid [expr {int(0.005 * $dbu)}]
set loose {}
foreach inst $memories {
  set x [lindex [$inst getLocation] 0]
  set y [lindex [$inst getLocation] 1]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || $x % $grid || $y % $grid} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
}
check "memories fixed" [expr {[llength $loose] == 0}] "[llength $loose] memories movable or off the manufacturing grid $loose"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  puts "check_floorplan: failed items: [join $failed_items {, }]"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0

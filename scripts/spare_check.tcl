# Spare cell check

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

proc finish {} {
  global failures failed_items
  if {$failures > 0} {
    puts "spare_check: $failures checks failed"
    puts "spare_check: failed items: [join $failed_items {, }]"
    exit 1
  }
  puts "spare_check: all checks passed"
  exit 0
}

# Tell whether a negative test is asked for
proc enabled {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" && $::env($name) ne "0"}]
}

# List a few offenders after their count
proc some {items} {
  set text [llength $items]
  if {[llength $items] > 0} {
    append text " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}])"
  }
  return $text
}

if {![info exists ::env(SPARE_DB)] || ![file exists $::env(SPARE_DB)]} {
  check database 0 "SPARE_DB not set or not found"
  finish
}
set database $::env(SPARE_DB)
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
puts "checking $database"

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Plan of a group, by kind as the instances are named
set plan {
  flop  {sg13g2_sdfrbpq_1 2}
  nand  {sg13g2_nand2_1 4}
  nor   {sg13g2_nor2_1 4}
  inv   {sg13g2_inv_1 2}
  aoi   {sg13g2_a21oi_1 1}
  oai   {sg13g2_o21ai_1 1}
  mux   {sg13g2_mux2_1 2}
  xor   {sg13g2_xor2_1 1}
  buf   {sg13g2_buf_4 1}
  tielo {sg13g2_tielo 5}
  tiehi {sg13g2_tiehi 1}
}
set group_cells 0
foreach {kind entry} $plan {
  incr group_cells [lindex $entry 1]
}

# Pattern, tie load and distance from the plan
set pitch [expr {240.0 * $dbu}]
set pattern_columns 8
set pattern_rows 8
set macro_halo [expr {12.0 * $dbu}]
set tie_limit 7
set distance_limit [expr {250.0 * $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Sort the spares into groups and find the registers
proc collect {} {
  global block plan spares_of registers unknown_spares
  set spares_of [dict create]
  set registers {}
  set unknown_spares {}
  set kinds [join [dict keys $plan] |]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
      if {[regexp "^spare_(ring|\\d+_\\d+)_($kinds)_\\d+\$" $name -> group kind]} {
        dict lappend spares_of $group [list $kind $inst]
      } else {
        lappend unknown_spares $name
      }
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]] ||
              [string match sg13g2_df* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  set sorted [dict create]
  foreach group [lsort -dictionary [dict keys $spares_of]] {
    dict set sorted $group [dict get $spares_of $group]
  }
  set spares_of $sorted
}

proc group_box {group} {
  global spares_of
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach entry [dict get $spares_of $group] {
    set box [[lindex $entry 1] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc group_centre {group} {
  lassign [group_box $group] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

collect

# Remove one group for the negative test
# The group taken is the one whose loss leaves some register furthest from the rest.
if {[enabled SPARE_BREAK_GROUP]} {
  set centres [dict create]
  foreach group [dict keys $spares_of] {
    dict set centres $group [group_centre $group]
  }
  set worst_without [dict create]
  set worst_overall 0.0
  foreach register $registers {
    set point [centre $register]
    set first Inf
    set second Inf
    set nearest ""
    dict for {group place} $centres {
      set distance [manhattan $point $place]
      if {$distance < $first} {
        set second $first
        set first $distance
        set nearest $group
      } elseif {$distance < $second} {
        set second $distance
      }
    }
    set worst_overall [expr {max($worst_overall, $first)}]
    if {$nearest ne "" && (![dict exists $worst_without $nearest] || $second > [dict get $worst_without $nearest])} {
      dict set worst_without $nearest $second
    }
  }
  set victim ""
  set victim_worst 0.0
  dict for {group worst} $worst_without {
    if {$group ne "ring" && max($worst, $worst_overall) > $victim_worst} {
      set victim $group
      set victim_worst [expr {max($worst, $worst_overall)}]
    }
  }
  if {$victim eq ""} {
    puts "negative test: no group to remove"
    exit 2
  }
  foreach entry [dict get $spares_of $victim] {
    set inst [lindex $entry 1]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_tie_${victim}_* [$net getName]]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[string match spare_tie_${victim}_* [$net getName]] && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts [format "negative test: group %s removed, worst register distance without it %.1f um" \
    $victim [um $victim_worst]]
  collect
}

# Cut one gate input from its tie for the negative test
if {[enabled SPARE_BREAK_TIE]} {
  set cut ""
  foreach group [lsort -dictionary [dict keys $spares_of]] {
    foreach entry [dict get $spares_of $group] {
      lassign $entry kind inst
      if {$kind eq "nand" && $cut eq ""} {
        set cut [$inst findITerm A]
      }
    }
  }
  if {$cut eq "" || $cut eq "NULL"} {
    puts "negative test: no spare NAND found"
    exit 2
  }
  set gate [$cut getInst]
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $cut disconnect
  $gate setDoNotTouch $kept
  puts "negative test: [[$cut getInst] getName]/A cut from its tie"
}

check "spare names" [expr {[dict size $spares_of] > 0 && [llength $unknown_spares] == 0}] \
  "[dict size $spares_of] groups found, spare instances off the naming pattern: [some $unknown_spares]"

# Group contents
set full_groups {}
set short_groups {}
set totals [dict create]
dict for {group entries} $spares_of {
  set counts [dict create]
  set wrong_masters 0
  foreach entry $entries {
    lassign $entry kind inst
    dict incr counts $kind
    dict incr totals $kind
    if {[[$inst getMaster] getName] ne [lindex [dict get $plan $kind] 0]} {
      incr wrong_masters
    }
  }
  set differences {}
  foreach {kind entry} $plan {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != [lindex $entry 1]} {
      lappend differences "$kind $found"
    }
  }
  if {[llength $differences] == 0 && $wrong_masters == 0} {
    lappend full_groups $group
  } else {
    lappend short_groups "$group: [join $differences {, }] [expr {$wrong_masters ? "$wrong_masters wrong cells" : ""}]"
  }
}
set total_text [join [lmap {kind entry} $plan {
  format "%s %d" $kind [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
}] {, }]
check "group contents" [expr {[llength $full_groups] > 0 && [llength $short_groups] == 0}] \
  "[llength $full_groups] groups of $group_cells cells as planned, groups off the plan: [some $short_groups], totals $total_text"

# Points of the pattern under a memory and its halo or in a blocked gap
set origin_x [expr {([$core xMin] + [$core xMax]) / 2.0 - ($pattern_columns - 1) * $pitch / 2.0}]
set origin_y [expr {([$core yMin] + [$core yMax]) / 2.0 - ($pattern_rows - 1) * $pitch / 2.0}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
                       [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set covered {}
for {set row 0} {$row < $pattern_rows} {incr row} {
  for {set column 0} {$column < $pattern_columns} {incr column} {
    set x [expr {$origin_x + $column * $pitch}]
    set y [expr {$origin_y + $row * $pitch}]
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend covered ${column}_$row
        break
      }
    }
  }
}

# Count the groups against the pattern
set points [expr {$pattern_columns * $pattern_rows}]
set needed [expr {$points - [llength $covered]}]
set pattern_groups 0
set missing {}
set strays {}
for {set row 0} {$row < $pattern_rows} {incr row} {
  for {set column 0} {$column < $pattern_columns} {incr column} {
    set group ${column}_$row
    if {[lsearch -exact $full_groups $group] >= 0} {
      incr pattern_groups
    } elseif {$group ni $covered} {
      lappend missing $group
    }
  }
}
foreach group [dict keys $spares_of] {
  if {$group eq "ring"} continue
  regexp {^(\d+)_(\d+)$} $group -> column row
  if {$column >= $pattern_columns || $row >= $pattern_rows} {
    lappend strays $group
  }
}
set ring_full [expr {"ring" in $full_groups}]
check "group count" [expr {$pattern_groups >= $needed && [llength $missing] == 0 && [llength $strays] == 0 && $ring_full}] \
  "[expr {$pattern_groups + $ring_full}] full groups, $pattern_groups on the ${pattern_columns} x $pattern_rows pattern\
   (at least $needed, [llength $covered] points under memories or in blocked gaps: [join $covered { }]) and [expr {$ring_full ? "the" : "no"}]\
   ring group, points without a group: [some $missing], groups off the pattern: [some $strays]"

# Measure the move of each group from its point
# The flow snaps a group to the site and row grid after it moves, so half a site and half a row are
# allowed on top of half a pitch.
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set reach [expr {$pitch / 2.0 + ([$site getWidth] + [$site getHeight]) / 2.0}]
set far_groups {}
set odd_sizes {}
set largest_move 0.0
foreach group [dict keys $spares_of] {
  lassign [group_box $group] x0 y0 x1 y1
  set size [format "%.2f x %.2f" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
  if {$size ne "43.20 x 7.56"} {
    lappend odd_sizes "$group $size um"
  }
  if {![regexp {^(\d+)_(\d+)$} $group -> column row]} continue
  set point [list [expr {$origin_x + $column * $pitch}] [expr {$origin_y + $row * $pitch}]]
  set move [manhattan $point [group_centre $group]]
  set largest_move [expr {max($largest_move, $move)}]
  if {$move > $reach} {
    lappend far_groups [format "%s %.1f um" $group [um $move]]
  }
}
check "group places" [expr {[llength $far_groups] == 0 && [llength $odd_sizes] == 0}] \
  [format "largest move from a pattern point %.1f um (limit %.1f um), groups too far: %s, groups not 43.2 x 7.56 um: %s" \
    [um $largest_move] [um $reach] [some $far_groups] [some $odd_sizes]]

puts "checking ties"

# Group of a spare instance, or "" for any other cell
proc group_of {inst} {
  if {[regexp {^spare_(ring|\d+_\d+)_[a-z]+_\d+$} [$inst getName] -> group]} {
    return $group
  }
  return ""
}

# Trace every gate input, flop D and flop reset to its tie
set tied_inputs 0
set untied {}
foreach group [dict keys $spares_of] {
  foreach entry [dict get $spares_of $group] {
    lassign $entry kind inst
    set pins {}
    switch $kind {
      tielo - tiehi {}
      flop {
        lappend pins [list [$inst findITerm D] sg13g2_tielo]
        lappend pins [list [$inst findITerm RESET_B] sg13g2_tiehi]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins [list $iterm sg13g2_tielo]
          }
        }
      }
    }
    foreach pin $pins {
      lassign $pin iterm tie_master
      set label "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend untied "$label floating"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        lappend untied "$label on [$net getName] with [llength $drivers] drivers"
        continue
      }
      set driver [lindex $drivers 0]
      if {[[$driver getMaster] getName] ne $tie_master || [group_of $driver] ne $group} {
        lappend untied "$label on [$driver getName]"
        continue
      }
      incr tied_inputs
    }
  }
}

# Count the loads of every tie cell
set tie_cells 0
set largest_load 0
set overloaded {}
set foreign {}
foreach group [dict keys $spares_of] {
  foreach entry [dict get $spares_of $group] {
    lassign $entry kind inst
    if {$kind ni {tielo tiehi}} continue
    incr tie_cells
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      incr loads
      if {[group_of [$iterm getInst]] ne $group} {
        lappend foreign "[$net getName] to [[$iterm getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend foreign "[$net getName] to a port"
    }
    set largest_load [expr {max($largest_load, $loads)}]
    if {$loads > $tie_limit} {
      lappend overloaded "[$inst getName] $loads"
    }
  }
}
check "ties" [expr {$tied_inputs > 0 && [llength $untied] == 0 && [llength $overloaded] == 0 && [llength $foreign] == 0}] \
  "$tied_inputs inputs on $tie_cells tie cells of their own group, largest load $largest_load (limit $tie_limit),\
   inputs not tied in the group: [some $untied], overloaded ties: [some $overloaded], tie nets leaving the group: [some $foreign]"

# Check that every gate output is open
set open_outputs 0
set loaded {}
foreach group [dict keys $spares_of] {
  foreach entry [dict get $spares_of $group] {
    lassign $entry kind inst
    if {$kind in {flop tielo tiehi}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        incr open_outputs
      } else {
        lappend loaded "[$inst getName]/[[$iterm getMTerm] getName] $loads loads"
      }
    }
  }
}
check "open outputs" [expr {$open_outputs > 0 && [llength $loaded] == 0}] \
  "$open_outputs gate outputs without load, outputs with loads: [some $loaded]"

puts "checking flops"

# Core-side net of the pad on a port
proc pad_net {port pin} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_iterm [[$iterm getInst] findITerm $pin]
    if {$core_iterm ne "NULL" && [$core_iterm getNet] ne "NULL"} {
      return [$core_iterm getNet]
    }
  }
  return NULL
}

# Walk up a net through buffers, and delay cells if asked, to the net they hang on
proc root_net {net {through {sg13g2_buf_*}}} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    set passes 0
    foreach pattern $through {
      if {[string match $pattern $master]} {
        set passes 1
      }
    }
    if {!$passes} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr seen
  }
  return $net
}

# Walk down a scan path through buffers, delay cells and lockup latches to the pins it ends on
proc scan_ends {net} {
  set ends {}
  if {$net eq "NULL"} {
    return $ends
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]

    # Pass over antenna diodes, which the router's repair may hang on a scan net
    if {$master eq "sg13g2_antennanp"} continue
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
        ([string match sg13g2_dllrq_* $master] && $pin eq "D")} {
      set output [$inst getFirstOutput]
      lappend ends {*}[scan_ends [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]]
    } else {
      lappend ends [list $master $pin [$inst getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [list port [$bterm getName] ""]
  }
  return $ends
}

set adc_clock [pad_net adc_clk p2c]
set scan_enable [pad_net scan_en p2c]
if {$adc_clock eq "NULL" || $scan_enable eq "NULL"} {
  check "flop scan" 0 "no core net found on the adc_clk or scan_en pad"
  finish
}

# Ring clock behind its clock mux
set ring_nets [dict create]
set ring_registers 0
foreach register $registers {
  if {![string match {u_core.u_ring_if.*} [$register getName]]} continue
  incr ring_registers
  set root [root_net [[$register findITerm CLK] getNet]]
  if {$root eq "NULL"} continue
  set driver [$root getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    dict incr ring_nets [$root getName]
  }
}
set ring_clock NULL
if {[dict size $ring_nets] == 1} {
  set ring_clock [$block findNet [lindex [dict keys $ring_nets] 0]]
}

# Tell whether the clock tree is built
set direct 0
set adc_registers 0
foreach register $registers {
  set net [[$register findITerm CLK] getNet]
  if {$net ne "NULL" && [root_net $net] eq $adc_clock} {
    incr adc_registers
    if {$net eq $adc_clock} {
      incr direct
    }
  }
}
set tree_built [expr {$direct * 2 < $adc_registers}]
puts "clock tree [expr {$tree_built ? "built" : "not built"}]: $direct of $adc_registers adc_clk registers on the pad net"

# Scan output, scan enable and clock of every spare flop
set flops 0
set bad_scan {}
set bad_enable {}
set bad_clock {}
set ring_flops {}
foreach group [dict keys $spares_of] {
  foreach entry [dict get $spares_of $group] {
    lassign $entry kind inst
    if {$kind ne "flop"} continue
    incr flops
    set name [$inst getName]

    # Follow Q to the next scan input, which for flop 0 is flop 1 of its own group
    set ends [scan_ends [[$inst findITerm Q] getNet]]
    lassign [lindex $ends 0] end_master end_pin end_inst
    set partner [string map {_flop_0 _flop_1} $name]
    if {[llength $ends] != 1 || ![string match sg13g2_sdf* $end_master] || $end_pin ne "SCD" || $end_inst eq $name ||
        ([string match *_flop_0 $name] && $end_inst ne $partner)} {
      lappend bad_scan "$name Q to [expr {[llength $ends] ? [join [lmap end $ends {join [lreverse [lrange $end 1 2]] /}] { }] : "nothing"}]"
    }

    set enable [$inst findITerm SCE]
    # Scan enable, through the repair buffers and the hold delay
    if {[$enable getNet] eq "NULL" || [root_net [$enable getNet] {sg13g2_buf_* sg13g2_dlygate*}] ne $scan_enable} {
      lappend bad_enable $name
    }

    set clock [[$inst findITerm CLK] getNet]
    set root [expr {$clock eq "NULL" ? "NULL" : [root_net $clock]}]
    if {$group eq "ring"} {
      lappend ring_flops [list $name $root]
    }
    if {$root eq "NULL" || $root ne $adc_clock && $root ne $ring_clock} {
      lappend bad_clock "$name on [expr {$clock eq "NULL" ? "no net" : [$clock getName]}]"
    } elseif {$group ne "ring" && $root ne $adc_clock} {
      lappend bad_clock "$name off adc_clk"
    } elseif {$tree_built && $clock eq $root} {
      lappend bad_clock "$name on the tree root [$root getName]"
    } elseif {!$tree_built && $clock ne $root} {
      lappend bad_clock "$name behind a buffer before the tree"
    }
  }
}
check "flop scan" [expr {$flops > 0 && [llength $bad_scan] == 0 && [llength $bad_enable] == 0}] \
  "$flops spare flops, Q not on exactly one other flop's SCD or flop 0 not before flop 1: [some $bad_scan],\
   SCE off [$scan_enable getName]: [some $bad_enable]"
check "flop clock" [expr {$flops > 0 && [llength $bad_clock] == 0}] \
  "$flops spare flops on [expr {$tree_built ? "leaf nets of" : "the root nets of"}] [$adc_clock getName]\
   and the ring clock, flops off their clock: [some $bad_clock]"

# Places, locks and dont_touch
# The flops are left without dont_touch, since the tree builder and the chain repair move their pins.
set fixed 0
set loose {}
foreach group [dict keys $spares_of] {
  foreach entry [dict get $spares_of $group] {
    lassign $entry kind inst
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set kept [expr {$kind eq "flop" || [$inst isDoNotTouch]}]
    if {[$inst getPlacementStatus] in {LOCKED FIRM} && $inside && $kept} {
      incr fixed
    } else {
      lappend loose "[$inst getName] [$inst getPlacementStatus][expr {$inside ? "" : " outside the core"}][expr {$kept ? "" : " touchable"}]"
    }
  }
}
check "locked" [expr {$fixed > 0 && [llength $loose] == 0}] \
  "$fixed spares placed in the core and LOCKED or FIRM, the gates and ties dont_touch, others: [some $loose]"

puts "measuring register distances"

# Measure every register against the nearest full group
set centres {}
foreach group $full_groups {
  lappend centres [group_centre $group]
}
set bin_width [expr {50.0 * $dbu}]
set histogram [dict create]
set worst_name ""
set worst_distance -1.0
set far_registers 0
foreach register $registers {
  set point [centre $register]
  set nearest Inf
  foreach place $centres {
    set distance [manhattan $point $place]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst_distance} {
    set worst_distance $nearest
    set worst_name [$register getName]
  }
  if {$nearest > $distance_limit} {
    incr far_registers
  }
  dict incr histogram [expr {$nearest == Inf ? -1 : int($nearest / $bin_width)}]
}
set bins {}
set last_bin [tcl::mathfunc::max -1 {*}[dict keys $histogram]]
for {set bin 0} {$bin <= $last_bin} {incr bin} {
  set count [expr {[dict exists $histogram $bin] ? [dict get $histogram $bin] : 0}]
  lappend bins [format "%d-%d %d" [expr {$bin * 50}] [expr {($bin + 1) * 50}] $count]
}
if {[dict exists $histogram -1]} {
  lappend bins "no group [dict get $histogram -1]"
}
check "register distance" [expr {[llength $registers] > 0 && [llength $centres] > 0 && $far_registers == 0}] \
  [format "%d registers, worst %s at %.1f um from a full group (limit %.0f um), %d beyond" \
    [llength $registers] $worst_name [um $worst_distance] [um $distance_limit] $far_registers]
puts "register distance histogram, um: [join $bins {, }]"

# Check the ring group against the ring registers
set off_ring {}
foreach flop $ring_flops {
  if {[lindex $flop 1] ne $ring_clock} {
    lappend off_ring [lindex $flop 0]
  }
}
check "ring clock" [expr {$ring_clock ne "NULL" && [llength $ring_flops] > 0 && [llength $off_ring] == 0}] \
  "[expr {$ring_clock eq "NULL" ? "no single ring clock" : [$ring_clock getName]}] behind the clock mux\
   ([join [lmap {net count} $ring_nets {format "%s %d" $net $count}] {, }] of $ring_registers ring interface registers),\
   [llength $ring_flops] ring group flops, off the ring clock: [some $off_ring]"

finish

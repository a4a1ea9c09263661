# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
namespace eval spare {}
set ::spare::block $block
set ::spare::core $core
set ::spare::site_width $site_width
set ::spare::row_height $row_height

# Group contents, one list per row
# The flops come first so that both sit in the lower row beside the muxes.
set group_rows {
  {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_mux2_1}
  {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1
   sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_buf_4
   sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tiehi}
}
set kind_names {
  sg13g2_sdfrbpq_1 flop sg13g2_mux2_1 mux sg13g2_nand2_1 nand sg13g2_nor2_1 nor sg13g2_inv_1 inv
  sg13g2_a21oi_1 aoi sg13g2_o21ai_1 oai sg13g2_xor2_1 xor sg13g2_buf_4 buf sg13g2_tielo tielo sg13g2_tiehi tiehi
}

# Pitch of the group pattern in um
# A group lies within this Manhattan distance of every point of the standard-cell area, see the
# specification's section on spare cells.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set macro_halo [expr {round(12.0 * $dbu)}]
set tie_fanout 7

proc spare_width {masters} {
  set width 0
  foreach master $masters {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}
set group_width [tcl::mathfunc::max {*}[lmap row $group_rows {spare_width $row}]]
set group_height [expr {[llength $group_rows] * $row_height}]
set ::spare::pitch $pitch
set ::spare::group_width $group_width
set ::spare::group_height $group_height
set ::spare::group_rows $group_rows
set ::spare::kind_names $kind_names
set ::spare::tie_fanout $tie_fanout

# Collect what a group must not overlap
set ::spare::blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare::blocked [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
                          [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_fits {x y} {
  set core $::spare::core
  set width $::spare::group_width
  set height $::spare::group_height
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
    return 0
  }
  foreach box $::spare::blocked {
    lassign $box a0 b0 a1 b1
    if {$x < $a1 && $x + $width > $a0 && $y < $b1 && $y + $height > $b0} {
      return 0
    }
  }
  return 1
}

# Find the free place nearest a point, on the site and row grid
# Places are searched out to half the pitch, so a group stays in its own cell of the pattern.
proc spare_place {x y} {
  set core $::spare::core
  set site_width $::spare::site_width
  set row_height $::spare::row_height
  set pitch $::spare::pitch
  set width $::spare::group_width
  set height $::spare::group_height
  set column0 [expr {round(double($x - $width / 2 - [$core xMin]) / $site_width)}]
  set row0 [expr {round(double($y - $height / 2 - [$core yMin]) / $row_height)}]
  set x_step [expr {10 * $site_width}]
  set reach [expr {$pitch / 2}]
  set best {}
  for {set dy [expr {-($reach / $row_height) * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
    for {set dx [expr {-($reach / $x_step) * $x_step}]} {$dx <= $reach} {incr dx $x_step} {
      set cost [expr {abs($dx) + abs($dy)}]
      if {$cost > $reach || ($best ne {} && $cost >= [lindex $best 0])} continue
      set candidate_x [expr {[$core xMin] + $column0 * $site_width + $dx}]
      set candidate_y [expr {[$core yMin] + $row0 * $row_height + $dy}]
      if {[spare_fits $candidate_x $candidate_y]} {
        set best [list $cost $candidate_x $candidate_y]
      }
    }
  }
  return [lrange $best 1 2]
}

# Find the clock nets
# The main groups' flops join the adc_clk net at the pad, so the tree builder balances them with the
# core's registers. The ring group's flops join the ring clock behind its clock mux.
set main_clock [[$block findITerm u_pad_adc_clk/p2c] getNet]
set ring_clock NULL
set ring_x 0
set ring_y 0
set ring_count 0
foreach inst [$block getInsts] {
  if {![string match {u_core.u_ring_if.*} [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} continue
  set ring_clock $net
  set box [$inst getBBox]
  incr ring_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr ring_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr ring_count
}
if {$ring_clock eq "NULL"} {
  utl::error FLW 920 "no ring register behind the ring clock mux found"
}

# Lay out one group at a place
proc spare_group {name x y clock} {
  set block $::spare::block
  set group_rows $::spare::group_rows
  set kind_names $::spare::kind_names
  set row_height $::spare::row_height
  set tie_fanout $::spare::tie_fanout
  set db [ord::get_db]
  set counts [dict create]
  set low_pins {}
  set high_pins {}
  set ties {low {} high {}}
  set row_y $y
  foreach row $group_rows {
    set orient [expr {(($row_y - [[$block getCoreArea] yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    set cell_x $x
    foreach master_name $row {
      set kind [dict get $kind_names $master_name]
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      incr cell_x [$master getWidth]
      switch $kind {
        tielo { dict lappend ties low $inst }
        tiehi { dict lappend ties high $inst }
        flop {
          [$inst findITerm CLK] connect $clock
          lappend low_pins [$inst findITerm D]
          lappend high_pins [$inst findITerm RESET_B]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend low_pins $iterm
            }
          }
        }
      }
    }
    incr row_y $row_height
  }

  # Tie the inputs, a few to each tie cell
  foreach {level pins pin_name} [list low $low_pins L_LO high $high_pins L_HI] {
    set cells [dict get $ties $level]
    if {[llength $pins] > [llength $cells] * $tie_fanout} {
      utl::error FLW 921 "group $name has [llength $pins] inputs to tie $level on [llength $cells] cells"
    }
    set k 0
    foreach inst $cells {
      set net [odb::dbNet_create $block [string map {spare_ spare_tie_} [$inst getName]]]
      [$inst findITerm $pin_name] connect $net
      foreach iterm [lrange $pins [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr k
    }
  }
}

# Place the pattern over the standard-cell area
# The pattern has as many points across and up as the pitch goes into the core's width and height, rounded to
# the nearest, and is centred on the core: eight by eight points on a core of 1,925 x 1,850 um, where the outer
# points stand 122 and 84 um in from the core's edges. Where a macro covers a point the group moves to the
# nearest free place within half a pitch, or that point of the pattern has none.
set columns [expr {max(1, int(round(double([$core dx]) / $pitch)))}]
set rows [expr {max(1, int(round(double([$core dy]) / $pitch)))}]
set x_origin [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_origin [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set groups 0
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set place [spare_place [expr {$x_origin + $column * $pitch}] [expr {$y_origin + $row * $pitch}]]
    if {$place eq {}} {
      incr skipped
      continue
    }
    spare_group "${column}_$row" {*}$place $main_clock
    lappend ::spare::blocked [list [expr {[lindex $place 0] - $site_width * 8}] [lindex $place 1] \
                          [expr {[lindex $place 0] + $group_width + $site_width * 8}] [expr {[lindex $place 1] + $group_height}]]
    incr groups
  }
}

# Place the ring group beside the ring registers
set place [spare_place [expr {$ring_x / $ring_count}] [expr {$ring_y / $ring_count}]]
if {$place eq {}} {
  utl::error FLW 922 "no place for the ring group near the ring registers"
}
spare_group ring {*}$place $ring_clock
incr groups
puts "spare groups: $groups ($columns x $rows pattern at [expr {$pitch / $dbu}] um, $skipped cells of it under macros)"

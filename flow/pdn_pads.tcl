# Ring to pad connections on the north and south edges

# pdngen joins the ring to the pads on the east and west edges only. There the ring runs
# on TopMetal1 and its TopMetal2 stubs cross it freely. On the north and south edges
# both rails are TopMetal2, so each pad gets a TopMetal2 stub to the outer rail and a
# TopMetal1 stub, via-stacked onto the inner rail, that passes under the outer one.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_via [$tech findVia TopVia2EWNS]
set top_metal_1 [$tech findLayer TopMetal1]
set top_metal_2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Return the boxes of a net's special wires on one layer
proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Tell whether a rectangle comes within a spacing of any box
proc touches {rect boxes spacing} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 + $spacing && $x1 > $a0 - $spacing && $y0 < $b1 + $spacing && $y1 > $b0 - $spacing} {
      return 1
    }
  }
  return 0
}

# Tell whether a rectangle comes within a spacing of a box without overlapping it
# Overlapping shapes of one net merge into one; a gap narrower than the spacing breaks the rule.
proc leaves_gap {rect boxes spacing} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    set dx [expr {max($a0 - $x1, $x0 - $a1, 0)}]
    set dy [expr {max($b0 - $y1, $y0 - $b1, 0)}]
    if {($dx > 0 || $dy > 0) && $dx < $spacing && $dy < $spacing} {
      return 1
    }
  }
  return 0
}

# Index the TopVia2 cuts that pdngen placed, in 5 um buckets
# The ring's corners and its crossings with the straps already hold TopVia2 arrays, and a stub's
# array must keep TV2.b's 1.06 um from them.
set ::cut_bucket 5000
set ::cuts [dict create]
proc add_cut {x0 y0 x1 y1} {
  set key "[expr {$x0 / $::cut_bucket}],[expr {$y0 / $::cut_bucket}]"
  dict lappend ::cuts $key [list $x0 $y0 $x1 $y1]
}
proc near_cut {x0 y0 x1 y1 spacing} {
  set bx [expr {$x0 / $::cut_bucket}]
  set by [expr {$y0 / $::cut_bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $::cuts $key]} continue
      foreach cut [dict get $::cuts $key] {
        lassign $cut a0 b0 a1 b1
        if {$x0 < $a1 + $spacing && $x1 > $a0 - $spacing && $y0 < $b1 + $spacing && $y1 > $b0 - $spacing} {
          return 1
        }
      }
    }
  }
  return 0
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] vx vy
      foreach cut [$via getBoxes] {
        set layer [$cut getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "TopVia2"} continue
        add_cut [expr {$vx + [$cut xMin]}] [expr {$vy + [$cut yMin]}] [expr {$vx + [$cut xMax]}] [expr {$vy + [$cut yMax]}]
      }
    }
  }
}
puts "TopVia2 cuts from pdngen: [llength [concat {*}[dict values $::cuts]]]"

# Fill the overlap of two rectangles with TopVia2 cuts
# A cut is 0.9 um and TV2.b asks 1.06 um between cuts; a cut that would come closer to one
# already there is left out.
proc add_via_array {swire via rect} {
  lassign $rect x0 y0 x1 y1
  set pitch 1960
  set margin 1000
  set half 450
  set skipped 0
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      set cut [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      if {[near_cut {*}$cut 1060]} {
        incr skipped
        continue
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      add_cut {*}$cut
    }
  }
  return $skipped
}

# Find each net's ring rails on the north and south edges
set rails [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach box [supply_boxes $net $top_metal_2] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > 1000 * $dbu && $y1 - $y0 >= 30 * $dbu} {
      dict set rails $name [expr {$y0 < $middle_y ? "south" : "north"}] $box
    }
  }
}

# Connect every pad cell on the two edges
set stub_width [expr {14 * $dbu}]
set stubs 0
set skipped_cuts 0
set pad_top_stubs 0

# Offsets tried after the preferred ones, every 2 um along the pad
set ::fallback_offsets {}
for {set offset 2} {$offset <= 62} {incr offset 2} { lappend ::fallback_offsets $offset }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} continue
  set box [$inst getBBox]
  if {[$box getDX] > [$box getDY]} continue
  set edge [expr {[$box yMin] < $middle_y ? "south" : "north"}]
  set flipped [expr {[lsearch {MX R180} [$inst getOrient]] >= 0}]

  # Find the pad's core supply rails on TopMetal1, and the pad's own TopMetal2 over a rail
  # The core supply pad sg13g2_IOPadVdd covers its vdd rail with TopMetal2 and joins the two with TopVia2 cuts
  # of its own, which a stub's cuts would overlap (TV2.a, TV2.b).
  set pad_rail [dict create]
  set pad_top [dict create]
  foreach name {vdd vss} {
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {($layer ne $top_metal_1 && $layer ne $top_metal_2) || [$shape yMin] < 100 * $dbu} continue
        if {$flipped} {
          set span [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]]
        } else {
          set span [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
        }
        if {$layer eq $top_metal_1} {
          dict set pad_rail $name $span
        } else {
          if {[$inst getOrient] eq "R180"} {
            set reach [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]]
          } else {
            set reach [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
          }
          dict set pad_top $name [concat $reach $span]
        }
      }
    }
  }

  # Add the outer rail's stub on TopMetal2 and the inner rail's on TopMetal1
  # A stub moves along the pad to clear the TopMetal1 straps of the other net.
  foreach {name pin offsets} {VDD vdd {12 30 48} VSS vss {44 60 26 8}} {
    set net [$block findNet $name]
    set rail [dict get $rails $name $edge]
    set other [$block findNet [expr {$name eq "VDD" ? "VSS" : "VDD"}]]
    lassign [dict get $pad_rail $pin] pad_low pad_high
    set outer [expr {abs([lindex $rail 1] - [$box yMin]) < abs([lindex [dict get $rails [$other getName] $edge] 1] - [$box yMin])}]
    set layer [expr {$outer ? $top_metal_2 : $top_metal_1}]
    # Where the pad has its own TopMetal2 over the rail, the outer stub ends on it, flush with its far edge, and
    # takes no cut of its own. The stub's offsets keep it within that TopMetal2 along the pad.
    set joins_pad_top [expr {$outer && [dict exists $pad_top $pin]}]
    if {$joins_pad_top} {
      lassign [dict get $pad_top $pin] top_x0 top_x1 pad_low pad_high
    }
    if {$edge eq "south"} {
      set y0 $pad_low
      set y1 [lindex $rail 3]
    } else {
      set y0 [lindex $rail 1]
      set y1 $pad_high
    }
    # The stub keeps 5 um from the other net's shapes. It overlaps its own net's straps or keeps
    # 5 um from them, since TM1.b and TM2.bR would otherwise catch a narrow gap inside one net.
    set own_straps {}
    foreach shape [supply_boxes $net $layer] {
      lassign $shape a0 b0 a1 b1
      if {$a1 - $a0 < 1000 * $dbu} { lappend own_straps $shape }
    }
    # A pad beyond the rail's end gets no stub, since its cuts would stand on no rail. The pad ring's own
    # supply rails join it to its neighbours.
    set stub {}
    foreach offset [concat $offsets $::fallback_offsets] {
      set x0 [expr {[$box xMin] + $offset * $dbu}]
      if {$x0 + $stub_width > [$box xMax] - 4 * $dbu} continue
      if {$x0 < [lindex $rail 0] || $x0 + $stub_width > [lindex $rail 2]} continue
      if {$joins_pad_top && ($x0 < $top_x0 || $x0 + $stub_width > $top_x1)} continue
      set candidate [list $x0 $y0 [expr {$x0 + $stub_width}] $y1]
      if {![touches $candidate [supply_boxes $other $layer] [expr {5 * $dbu}]] &&
          ![leaves_gap $candidate $own_straps [expr {5 * $dbu}]]} {
        set stub $candidate
        break
      }
    }
    if {$stub eq {}} {
      puts "pad stub skipped: [$inst getName] $name"
      continue
    }
    lassign $stub x0 y0 x1 y1
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer {*}$stub STRIPE
    if {$joins_pad_top} {
      incr pad_top_stubs
    } elseif {$outer} {
      incr skipped_cuts [add_via_array $swire $top_via [list $x0 $pad_low $x1 $pad_high]]
    } else {
      incr skipped_cuts [add_via_array $swire $top_via [list $x0 [lindex $rail 1] $x1 [lindex $rail 3]]]
    }
    incr stubs
  }
}
puts "pad stubs on the north and south edges: $stubs, TopVia2 cuts left out beside pdngen's: $skipped_cuts"
puts "stubs that end on a pad's own TopMetal2, with no cut: $pad_top_stubs"

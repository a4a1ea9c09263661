# Scan chain stitching

set block [ord::get_db_block]

# Return the core-side pin of the pad on a port
proc scan_pad_iterm {block port pin} {
  set pad_net [[$block findBTerm $port] getNet]
  foreach iterm [$pad_net getITerms] {
    set core_iterm [[$iterm getInst] findITerm $pin]
    if {$core_iterm ne "NULL"} {
      return $core_iterm
    }
  }
  utl::error FLW 901 "no pad found on port $port"
}

# Return the driver of a net, or NULL for a port
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the net on a pin, creating one if the pin is open
proc scan_pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order units of flops along horizontal bands, alternating direction
proc scan_snake {units band_height y_origin} {
  set keyed {}
  foreach unit $units {
    set x 0
    set y 0
    foreach inst $unit {
      lassign [scan_centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {$x / [llength $unit]}]
    set band [expr {int(($y / [llength $unit] - $y_origin) / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cut ordered units into chains of the given sizes
# A unit never straddles a cut. When one does not fit, the units after it that do are taken
# first, so chain sizes come out exact.
proc scan_cut {units sizes} {
  set taken [lrepeat [llength $units] 0]
  set next 0
  set chains {}
  foreach size $sizes {
    set chain {}
    set count 0
    while {$count < $size} {
      while {$next < [llength $units] && [lindex $taken $next]} {
        incr next
      }
      if {$next >= [llength $units]} {
        break
      }
      set index $next
      while {$index < [llength $units] &&
             ([lindex $taken $index] || [llength [lindex $units $index]] > $size - $count)} {
        incr index
      }
      if {$index >= [llength $units]} {
        utl::error FLW 902 "no single flop left to fill a scan chain"
      }
      lset taken $index 1
      lappend chain [lindex $units $index]
      incr count [llength [lindex $units $index]]
    }
    lappend chains [concat {*}$chain]
  }
  return $chains
}

# Insert a lockup latch after a flop, returning its output net
# The latch is open while the launching clock is low, so the next flop, on a branch of the tree
# that is not balanced against the launching one, takes the value of the previous edge.
proc scan_lockup {block index launch capture data_net} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$index]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_tie_$index]
  lassign [scan_centre $launch] x0 y0
  lassign [scan_centre $capture] x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation [expr {$x + [[$latch getMaster] getWidth]}] $y
  $tie setPlacementStatus PLACED
  set reset_net [odb::dbNet_create $block scan_tie_hi_$index]
  [$tie findITerm L_HI] connect $reset_net
  [$latch findITerm RESET_B] connect $reset_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  set output_net [odb::dbNet_create $block scan_lockup_q_$index]
  [$latch findITerm Q] connect $output_net
  return $output_net
}

# Sort the scan flops by clock branch
# A branch starts at the first cell on the clock path that is not a buffer: the clock pad, a
# clock gate, or the ring clock mux.
set branch_of [dict create]
set branch_flops [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name]} {
    incr plain_flops
  }
  if {![string match sg13g2_sdf* $master_name]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [scan_driver $net]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [scan_driver $net]
  }
  set branch [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  dict set branch_of $inst $branch
  dict lappend branch_flops $branch $inst
}
if {$plain_flops > 0} {
  utl::warn FLW 903 "$plain_flops flops without scan stay off the chains"
}

# Name the main, ring and gated branches
set main_branch [lindex [dict keys $branch_flops] 0]
set ring_branch NULL
set ring_flops {}
dict for {branch flops} $branch_flops {
  if {[llength $flops] > [llength [dict get $branch_flops $main_branch]]} {
    set main_branch $branch
  }
  if {$branch ne "" && [string match sg13g2_mux2_* [[$branch getMaster] getName]]} {
    set ring_branch $branch
    set ring_flops $flops
  }
}
dict for {branch flops} $branch_flops {
  if {$branch eq $main_branch} {
    set kind main
  } elseif {$branch eq $ring_branch} {
    set kind ring
  } else {
    set kind gated
  }
  set source [expr {$branch eq "" ? "a clock port" : [$branch getName]}]
  puts "scan flops on the $kind branch from $source: [llength $flops]"
}

# Pair each synchronizer first stage with the flop it feeds
# A first stage is always followed in its chain by its own second stage. So no chain ends on a
# first stage, none sits in front of a lockup latch, and its output reaches no other flop.
set second_of [dict create]
dict for {inst branch} $branch_of {
  if {![string match {*.first$_*} [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [dict exists $branch_of [$iterm getInst]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 904 "synchronizer stage [$inst getName] feeds [llength $loads] flops"
  }
  dict set second_of $inst [lindex $loads 0]
}
puts "synchronizer pairs: [dict size $second_of]"

# Keep each spare group's two flops together
# They are stitched as one unit, flop 0 then flop 1, like a synchronizer pair.
set spare_pairs 0
dict for {inst branch} $branch_of {
  if {[regexp {^spare_(.+)_flop_0$} [$inst getName] -> group]} {
    set partner [$block findInst spare_${group}_flop_1]
    if {$partner eq "NULL" || ![dict exists $branch_of $partner]} {
      utl::error FLW 907 "spare group $group has no second scan flop"
    }
    dict set second_of $inst $partner
    incr spare_pairs
  }
}
puts "spare flop pairs: $spare_pairs"

# Build units of one flop or one pair
proc scan_units {flops second_of} {
  set seconds [dict values $second_of]
  set units {}
  foreach inst $flops {
    if {[dict exists $second_of $inst]} {
      lappend units [list $inst [dict get $second_of $inst]]
    } elseif {$inst ni $seconds} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Order the flops along bands
# A band height of sqrt(3 A / N) roughly balances the hops along a band against those across it.
# Each gated branch is kept whole as one unit, so that it meets the main branch at two lockup
# latches at most.
set core [$block getCoreArea]
set flop_total [dict size $branch_of]
set band_height [expr {int(sqrt(3.0 * [$core dx] * [$core dy] / $flop_total))}]
set core_units [scan_units [dict get $branch_flops $main_branch] $second_of]
dict for {branch flops} $branch_flops {
  if {$branch ne $main_branch && $branch ne $ring_branch} {
    lappend core_units [concat {*}[scan_snake [scan_units $flops $second_of] $band_height [$core yMin]]]
  }
}
set core_order [scan_snake $core_units $band_height [$core yMin]]
set ring_order [scan_snake [scan_units $ring_flops $second_of] $band_height [$core yMin]]

# Size the chains
set chain_count 4
set sizes {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend sizes [expr {$flop_total / $chain_count + ($k < $flop_total % $chain_count)}]
}

# Pick the segment and the ring order that join with the shortest hop
set ring_segment -1
set ring_chain_flops {}
set best_segments [scan_cut $core_order $sizes]
set best_hop -1
foreach order [list $ring_order [lreverse $ring_order]] {
  if {[llength $order] == 0} {
    break
  }
  set ring_start [scan_centre [lindex $order 0 0]]
  for {set r 0} {$r < $chain_count} {incr r} {
    set core_sizes [lreplace $sizes $r $r [expr {[lindex $sizes $r] - [llength $ring_flops]}]]
    set segments [scan_cut $core_order $core_sizes]
    set hop [scan_distance [scan_centre [lindex $segments $r end]] $ring_start]
    if {$best_hop < 0 || $hop < $best_hop} {
      set best_hop $hop
      set ring_segment $r
      set ring_chain_flops [concat {*}$order]
      set best_segments $segments
    }
  }
}
if {$ring_segment >= 0} {
  lset best_segments $ring_segment [concat [lindex $best_segments $ring_segment] $ring_chain_flops]
}

# Find the pads of each chain
set scan_outputs {st_busy st_link_fault st_bist_done st_bist_fail}
set scan_in_iterms {}
set scan_out_iterms {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend scan_in_iterms [scan_pad_iterm $block "scan_in\[$k\]" p2c]
  lappend scan_out_iterms [scan_pad_iterm $block [lindex $scan_outputs $k] c2p]
}

# Give each segment the free pad pair nearest its ends
set chains [lrepeat $chain_count {}]
set free_pads {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend free_pads $k
}
foreach segment $best_segments {
  set best_cost -1
  foreach k $free_pads {
    set cost [expr {[scan_distance [scan_centre [[lindex $scan_in_iterms $k] getInst]] [scan_centre [lindex $segment 0]]] +
                    [scan_distance [scan_centre [[lindex $scan_out_iterms $k] getInst]] [scan_centre [lindex $segment end]]]}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best_pad $k
    }
  }
  lset chains $best_pad $segment
  set free_pads [lsearch -all -inline -not -exact $free_pads $best_pad]
}

# Keep spare flops off the chain ends
# A fix that takes a spare flop must not find the scan output mux on its Q. A spare pair at a tail moves back in
# front of the nearest unit of its own clock branch.
proc scan_spare {inst} {
  return [string match spare_*_flop_* [$inst getName]]
}
set moved_spares 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  while {[scan_spare [lindex $chain end]]} {
    set pair [lrange $chain end-1 end]
    set chain [lrange $chain 0 end-2]
    set branch [dict get $branch_of [lindex $pair 0]]
    set place -1
    for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
      set before [lindex $chain [expr {$i - 1}]]
      if {[dict get $branch_of $before] eq $branch && [dict get $branch_of [lindex $chain $i]] eq $branch &&
          ![dict exists $second_of $before] && ![scan_spare [lindex $chain $i]]} {
        set place $i
        break
      }
    }
    if {$place < 0} {
      utl::error FLW 908 "no place in chain $k for spare flops [[lindex $pair 0] getName]"
    }
    set chain [linsert $chain $place {*}$pair]
    incr moved_spares
  }
  lset chains $k $chain
}
puts "spare pairs moved off a chain end: $moved_spares"

# Check the balance
set lengths [lmap chain $chains {llength $chain}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 906 "scan chains out of balance: $lengths"
}

# Take the scan enable from its pad
set scan_enable [scan_pin_net $block [scan_pad_iterm $block scan_en p2c] scan_en_core]

# Stitch each chain
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [[lindex $scan_in_iterms $k] getNet]

  # Move the status mux input from scan_in to the chain's last flop
  # The core routes scan_in straight to its status output in scan mode, so the pin on the scan_in
  # net inside the output pad's fan-in cone becomes the chain's output.
  set tail_net [scan_pin_net $block [[lindex $chain end] findITerm Q] "scan_tail_$k"]
  set frontier [list [[lindex $scan_out_iterms $k] getNet]]
  set mux_pin NULL
  for {set depth 0} {$depth < 4 && $mux_pin eq "NULL"} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      set driver [scan_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[$iterm getNet] eq $scan_in} {
          set mux_pin $iterm
        } else {
          lappend next_frontier [$iterm getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  if {$mux_pin eq "NULL"} {
    utl::error FLW 905 "no path from scan_in\[$k\] to [lindex $scan_outputs $k] found"
  }
  $mux_pin disconnect
  $mux_pin connect $tail_net

  # Join the flops, with a lockup latch at each change of clock branch
  set previous_net $scan_in
  set previous NULL
  set index 0
  foreach inst $chain {
    if {$previous ne "NULL" && [dict get $branch_of $previous] ne [dict get $branch_of $inst]} {
      set previous_net [scan_lockup $block $lockups $previous $inst $previous_net]
      puts "scan chain $k: scan_lockup_$lockups between [$previous getName] and [$inst getName]"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set previous_net [scan_pin_net $block [$inst findITerm Q] "scan_q_${k}_$index"]
    set previous $inst
    incr index
  }
  puts "scan chain $k: [llength $chain] flops, head [[lindex $chain 0] getName], tail [[lindex $chain end] getName]"
}

# Power the new cells
global_connect

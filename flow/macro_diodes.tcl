# Antenna diodes at the memories' pins
#
# The technology LEF's antenna rule sums a net's metal over the layers up to each layer. check_antennas sees a
# memory input's gate area and its partial metal on Metal2, which takes up to 41% of the limit, but not the
# metal and gates inside the memory that the GDS holds. A diode joined close to the pin protects the gate from
# the lowest metal up. The same holds for the gates that a memory output drives, whose wire starts inside the
# memory. Each memory input and each gate input on a memory output net gets an sg13g2_antennanp within reach,
# unless one on the same net is already there. The 10 um placement blockage around each memory keeps a diode
# at least that far from a memory pin.
#
# macro_diodes adds the missing diodes at their pins, unplaced by the legalizer, and returns how many it added.
# The caller legalizes them and routes their nets.

namespace eval macro_diodes {
  variable master_name sg13g2_antennanp
  variable reach_um 40.0
  variable halo_um 10.0
}

# Tell whether a net already has a diode within reach of a point
proc macro_diodes::near_diode {net x y} {
  variable master_name
  variable reach_um
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# Add a diode on a net at a point
proc macro_diodes::add {net x y} {
  variable master_name
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name "macro_diode_$count"
  while {[$block findInst $name] ne "NULL"} {
    set name "macro_diode_[incr count]"
  }
  incr count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

proc macro_diodes {} {
  set macro_diodes::count 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_diodes::halo_um * $dbu)}]
  set master [[ord::get_db] findMaster $macro_diodes::master_name]
  set added 0
  set at_inputs 0
  set at_loads 0
  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set box [$memory getBBox]
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$iterm isInputSignal]} {
        # The pin lies on the memory's bottom edge, or its top edge when mirrored. The diode starts beyond the
        # blockage on that side.
        if {$y - [$box yMin] < [$box yMax] - $y} {
          set diode_y [expr {[$box yMin] - $halo - [$master getHeight]}]
        } else {
          set diode_y [expr {[$box yMax] + $halo}]
        }
        if {![macro_diodes::near_diode $net $x $y]} {
          macro_diodes::add $net $x $diode_y
          incr at_inputs
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $macro_diodes::master_name} continue
          set load_box [$load getBBox]
          set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
          set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
          if {![macro_diodes::near_diode $net $load_x $load_y]} {
            macro_diodes::add $net $load_x [[$inst getBBox] yMin]
            incr at_loads
          }
        }
      }
    }
  }
  puts "memory antenna diodes added: $at_inputs at memory inputs, $at_loads at gates on memory outputs"
  return [expr {$at_inputs + $at_loads}]
}

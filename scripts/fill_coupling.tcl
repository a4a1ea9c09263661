# Fill coupling sessions

set step $::env(FILL_STEP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc give_up {reason} {
  puts "FAIL fill coupling $::step: $reason"
  exit 1
}

# Put the fill boxes on special wires of a new ground net
# A net typed GROUND is a supply net to OpenRCX, which does not extract it but measures every signal wire
# against its shapes, so each box acts as a grounded conductor.
proc add_fill {block path expected} {
  set tech [ord::get_db_tech]
  if {[$block findNet FILL_GROUND] ne "NULL"} {
    give_up "the database already has a net FILL_GROUND"
  }
  set net [odb::dbNet_create $block FILL_GROUND]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_left die_bottom die_right die_top

  # Check the units
  set shapes [open $path]
  gets $shapes header
  if {$header ne "units [$block getDbUnitsPerMicron]"} {
    give_up "the shapes are in $header, the database in units [$block getDbUnitsPerMicron]"
  }

  # Read the boxes
  set layers [dict create]
  set count 0
  while {[gets $shapes line] >= 0} {
    if {[llength $line] != 5} {
      give_up "unreadable shape line: $line"
    }
    lassign $line name left bottom right top
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        give_up "no layer $name in the technology"
      }
      dict set layers $name $layer
    }
    if {$left < $die_left || $bottom < $die_bottom || $right > $die_right || $top > $die_top} {
      give_up "fill box $line lies outside the die"
    }
    odb::dbSBox_create $wire [dict get $layers $name] $left $bottom $right $top NONE
    incr count
  }
  close $shapes
  if {$count != $expected} {
    give_up "read $count fill boxes, expected $expected"
  }
  puts "fill: $count boxes put on net FILL_GROUND"
}

# Extract as the flow does
proc extract {} {
  read_db $::env(FILL_DB)
  if {[info exists ::env(FILL_SHAPES)]} {
    add_fill [ord::get_db_block] $::env(FILL_SHAPES) $::env(FILL_COUNT)
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(FILL_SPEF)
  puts "wrote $::env(FILL_SPEF)"
}

# Time one mode at one corner and write every endpoint's slack
proc time_mode {} {
  set corner $::env(FILL_CORNER)
  set mode $::env(FILL_MODE)
  set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
  if {![dict exists $views $corner]} {
    give_up "no corner $corner"
  }

  # Read one corner's views
  lassign [dict get $views $corner] cells pads suffix
  read_liberty $::platform/lib/$cells.lib
  read_liberty $::platform/lib/$pads.lib
  foreach memory {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $memories/${memory}_$suffix.lib
  }
  read_db $::env(FILL_DB)

  # Read the mode's constraints and the parasitics
  set constraints constraints/anafi_lar_$mode.sdc
  if {![file exists $constraints]} {
    give_up "no file $constraints"
  }
  if {[catch {read_sdc $constraints} message]} {
    give_up "$constraints: $message"
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(FILL_SPEF)

  # Report the nets without parasitics
  report_parasitic_annotation

  # Write the worst slacks and the slack of every endpoint
  # The worst-slack command returns seconds and the pin properties return ns.
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set table [open $::env(FILL_TABLE).part w]
  puts $table [format "worst %.6f %.6f" $setup $hold]
  set count 0
  foreach pin [sta::endpoints] {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    puts $table "[get_full_name $pin] $late $early"
    incr count
  }
  close $table
  file rename -force $::env(FILL_TABLE).part $::env(FILL_TABLE)
  puts [format "$mode $corner: worst setup %.4f ns, worst hold %.4f ns, %d endpoints" $setup $hold $count]
}

if {$step eq "extract"} {
  extract
} elseif {$step eq "time"} {
  time_mode
} else {
  give_up "no step $step"
}

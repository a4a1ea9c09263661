# Hand-off view read-back

set views $::env(VIEW_DIR)
set check $::env(VIEW_CHECK)
set label $check
set modes {func link bist scan}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
set conditions [dict create slow {1.08 125} typical {1.20 25} fast {1.32 -40}]
set failures 0

# Record a failed check
proc fail {reason} {
  puts "FAIL $::label: $reason"
  incr ::failures
}

# Leave with the verdict
proc finish {} {
  if {$::failures} {
    puts "read_views: $::label, $::failures failed checks"
    exit 1
  }
  puts "read_views: $::label, PASS"
  exit 0
}

# Return a view's path, or stop if it is missing or empty
proc view {name} {
  set path $::views/$name
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no view $path"
    finish
  }
  return $path
}

# Return a file's content
proc text {path} {
  set channel [open $path]
  set content [read $channel]
  close $channel
  return $content
}

# Read one file and stop on an error
proc read_or_stop {command path} {
  if {[catch {$command $path} message]} {
    fail "$path cannot be read: $message"
    finish
  }
}

# Read the abstract and the timing models
proc check_models {} {
  view anafi_lar.gds
  read_or_stop read_lef $::platform/lef/sg13g2_tech.lef
  read_or_stop read_lef [view anafi_lar.lef]
  set master [[ord::get_db] findMaster anafi_lar]
  if {$master eq "NULL"} {
    fail "anafi_lar.lef has no macro anafi_lar"
    finish
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set signal_pins 0
  set supply_pins 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
      incr supply_pins
    } else {
      incr signal_pins
    }
  }
  puts [format "LEF: macro anafi_lar, %s, %.1f x %.1f um, %d signal and %d supply pins" [$master getType] \
    [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] \
    $signal_pins $supply_pins]

  # Read every model into one session
  # The reader compares each model with the first one read and warns (STA-1111) for every arc that the modes do
  # not share, such as scan_en's in scan. These warnings are expected.
  foreach mode $::modes {
    foreach corner {slow typical fast} {
      check_model $mode $corner [expr {$signal_pins + $supply_pins}]
    }
  }
}

# Read one mode's model at one corner
proc check_model {mode corner lef_pins} {
  set name anafi_lar_${mode}_$corner
  set path [view $name.lib]
  read_or_stop read_liberty $path
  set library [sta::find_liberty $name]
  if {$library eq "NULL"} {
    fail "$path holds no library $name"
    return
  }
  set cell [$library find_liberty_cell anafi_lar]
  if {$cell eq "NULL"} {
    fail "$path holds no cell anafi_lar"
    return
  }

  # Check the corner that the model was written at
  # A renamed copy of another corner's model keeps that corner's nominal voltage and temperature.
  set content [text $path]
  if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $content -> voltage] ||
      ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $content -> temperature]} {
    fail "$path gives no nominal voltage and temperature"
    return
  }
  lassign [dict get $::conditions $corner] expected_voltage expected_temperature
  if {abs($voltage - $expected_voltage) > 0.001 || abs($temperature - $expected_temperature) > 0.1} {
    fail [format "%s %s model is characterized at %g V and %g C, not %g V and %g C" $mode $corner \
      $voltage $temperature $expected_voltage $expected_temperature]
  }

  # Count the pins bit by bit
  # The model lists the supply pins as plain inputs, so they are counted with the LEF's supply pins.
  set bits 0
  foreach pin [get_lib_pins -quiet $name/anafi_lar/*] {
    if {![$pin is_bus]} {
      incr bits
    }
  }

  # Count the arcs by role
  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  set summary [lmap {role count} $roles {format "%d %s" $count $role}]
  puts "Liberty $mode $corner: cell anafi_lar, $bits pins, [llength [$cell timing_arc_sets]] arcs\
    ([join $summary {, }]), $voltage V, $temperature C"
  if {$bits != $lef_pins} {
    fail "$mode $corner model has $bits pins, the LEF $lef_pins"
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      fail "$mode $corner model has no $role arc"
    }
  }

  # Check that scan_en is timed in scan alone
  # The other modes hold it at 0, so a model with arcs on it, or a scan model without, is of another mode.
  set scan_arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    set to [$arc_set to]
    if {$to ne "NULL" && [$to name] eq "scan_en"} {
      incr scan_arcs
    }
  }
  if {($mode eq "scan") != ($scan_arcs > 0)} {
    fail "$mode $corner model has $scan_arcs arcs on scan_en"
  }
}

# Time one mode on the netlist or the database
proc check_timing {} {
  set source $::env(VIEW_SOURCE)
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set ::label "timing $mode $corner"
  if {$source ni {database netlist}} {
    fail "no source $source"
    finish
  }
  if {$mode ni $::modes} {
    fail "no mode $mode"
    finish
  }
  if {![dict exists $::libraries $corner]} {
    fail "no corner $corner"
    finish
  }
  lassign [dict get $::libraries $corner] cells pads suffix
  read_liberty $::platform/lib/$cells.lib
  read_liberty $::platform/lib/$pads.lib
  foreach memory {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $::memories/${memory}_$suffix.lib
  }

  # Read the design and pick the parasitics
  # The database session takes the sign-off command's file and reads no view, so that it stays the reference.
  if {$source eq "database"} {
    read_or_stop read_db $::env(VIEW_DB)
    set spef $::env(VIEW_SPEF)
  } else {
    read_or_stop read_verilog [view anafi_lar.v]
    if {[catch {link_design anafi_lar} message]} {
      fail "anafi_lar.v does not link: $message"
      finish
    }
    set spef [view anafi_lar_$corner.spef]

    # The mode file sources constraints/anafi_lar.sdc, so the view must be that file unchanged.
    set constraints [view anafi_lar.sdc]
    if {[text $constraints] ne [text constraints/anafi_lar.sdc]} {
      fail "$constraints differs from constraints/anafi_lar.sdc"
    }
  }
  puts "$source, mode $mode, corner $corner, [file tail $spef]"

  # Read the constraints
  set constraints constraints/anafi_lar_$mode.sdc
  if {[catch {read_sdc $constraints} message]} {
    fail "$constraints: $message"
    finish
  }
  set_propagated_clock [all_clocks]

  # Read the parasitics
  read_or_stop read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  puts [lindex $annotation 0]

  # Check that only pad nets and floating outputs lack parasitics
  # The pad nets to the ports have no wire, since the bond pads abut the pad cells, and the clock tree's
  # dummy loads drive nothing.
  set missing 0
  foreach name [lrange $annotation 1 end] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$name eq "" || [string match Found* $name] || $pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [get_ports -quiet -of_objects $net] ne "" ||
        [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
      continue
    }
    if {$missing < 5} {
      puts "no parasitics on the net driven by $name"
    }
    incr missing
  }
  if {$missing} {
    fail "the SPEF leaves $missing driven nets without parasitics"
  }

  # Report the worst endpoints
  set ::sta_recovery_removal_checks_enabled 1
  foreach path_delay {max min} {
    report_checks -path_delay $path_delay -format end -group_path_count 5
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup > 1e6 || $hold > 1e6} {
    fail "no constrained setup or hold path"
    finish
  }
  puts [format "slack %s %s %s: setup %.4f hold %.4f" $source $mode $corner $setup $hold]

  # Write the figures for a later session
  if {[info exists ::env(VIEW_RESULT)]} {
    set result [open $::env(VIEW_RESULT) w]
    puts $result [format "setup %.4f hold %.4f" $setup $hold]
    close $result
  }

  # Compare with the reference
  if {[info exists ::env(VIEW_REFERENCE)]} {
    set tolerance $::env(VIEW_TOLERANCE)
    if {[catch {dict create {*}[text $::env(VIEW_REFERENCE)]} reference] ||
        ![dict exists $reference setup] || ![dict exists $reference hold]} {
      fail "no setup and hold slack in $::env(VIEW_REFERENCE)"
      finish
    }
    foreach {check slack} [list setup $setup hold $hold] {
      set expected [dict get $reference $check]
      set difference [expr {$slack - $expected}]
      puts [format "%s slack %.4f, reference %.4f, difference %+.4f ns" $check $slack $expected $difference]
      if {abs($difference) > $tolerance} {
        fail [format "%s slack differs from the reference by %+.4f ns (at most %s)" $check $difference $tolerance]
      }
    }
  }
}

switch $check {
  models { check_models }
  timing { check_timing }
  default { fail "no check $check" }
}
finish

# Clock and port timing, one corner and mode

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set clock_mux u_core.u_ring_clock_mux.u_cell
set check_label "$mode $corner"
set check_summary_label $check_label
set check_summary [expr {[info exists ::env(CLOCK_SUMMARY)] ? $::env(CLOCK_SUMMARY) : ""}]
set check_setup "cannot set up the mode"
source [file join [file dirname [info script]] corner_check.tcl]

# Read one corner's views
read_corner_views $corner
read_db $::env(CLOCK_DB)
puts "corner $corner, mode $mode, [file tail $::env(CLOCK_DB)]"

# Read the mode's constraints
set constraints constraints/anafi_lar_$mode.sdc
if {![file exists $constraints]} {
  give_up "no file $constraints"
}
if {[catch {read_sdc $constraints} message]} {
  give_up "$constraints: $message"
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# Read the corner's parasitics
# On the final database these are the sign-off command's own, extracted for this corner (maximum RC at slow,
# minimum at fast). A net whose pins differ from the file's shows as partly annotated, which a file of another
# layout gives.
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    give_up "no parasitics $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "unparsed annotation report: $annotation"
  }
  puts "parasitics [file tail $::env(CLOCK_SPEF)]: $unannotated drivers without parasitics, $partial partly annotated"
  if {$partial > 0} {
    give_up "$partial drivers are partly annotated by $::env(CLOCK_SPEF), which is not of this layout"
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Check the mode at the pads and the clock mux
# Values are test_mode[1], test_mode[0], scan_en and the mux select. X is a pin left free.
set codes [dict create func {0 0 0 0} link {0 1 0 0} bist {1 0 0 0} scan {1 1 X 1}]
if {![dict exists $codes $mode]} {
  give_up "no mode $mode"
}
set probes [list u_pad_test_mode_1/p2c u_pad_test_mode_0/p2c u_pad_scan_en/p2c $clock_mux/S]
foreach probe $probes expected [dict get $codes $mode] {
  set pin [get_pins -quiet $probe]
  if {[llength $pin] != 1} {
    give_up "no pin $probe"
  }
  set found [sta::pin_sim_logic_value $pin]
  if {$found ne $expected} {
    give_up "$probe is $found, not $expected"
  }
}
lassign [dict get $codes $mode] high low enable select
puts "test_mode $high$low, scan_en [expr {$enable eq "X" ? "free" : $enable}],\
  clock mux on [expr {$select ? "adc_clk" : "ring_clk"}]"

# Open the clock gates that scan enables
# The timer propagates an integrated gate's GATE = 0 to GCLK even when SCE is 1, which the cell's own table
# contradicts, so in scan it would stop adc_clk at the link and BIST gates. Forcing GATE to 1 there gives the
# clock that these registers get in silicon. The timer warns that the value differs from the propagated one.
foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
  set name [get_full_name $gate]
  if {[sta::pin_sim_logic_value [get_pins $name/SCE]] eq "1" &&
      [sta::pin_sim_logic_value [get_pins $name/GATE]] eq "0"} {
    set_case_analysis 1 [get_pins $name/GATE]
    puts "clock gate $name held open by its test enable"
  }
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Collect the register and memory clock pins that a clock reaches
# all_registers -clock ignores case analysis, so the clocks that arrive at each pin decide. A memory's
# A_BIST_CLK has timing checks but no register behind it in the library, so memory pins are added apart.
proc clock_pins {clock} {
  set candidates [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend candidates {*}[get_pins -quiet -filter "direction == input" -of_objects [get_cells [$inst getName]]]
    }
  }
  set pins [dict create]
  set shared 0
  foreach pin $candidates {
    set clocks [clock_names $pin]
    if {$clock ni $clocks} {
      continue
    }
    if {[llength $clocks] > 1} {
      incr shared
    } else {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {$shared} {
    fail "$shared pins take $clock and another clock, so their $clock arrival cannot be measured"
  }
  return [dict values $pins]
}

# Return the register clock pins below a driver, through buffers and inverters
proc branch_pins {driver} {
  set pins {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $load] liberty_cell]
    if {[get_property $load is_register_clock]} {
      lappend pins $load
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend pins {*}[branch_pins [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
    }
  }
  return $pins
}

# Delay one pin's clock for a negative test
proc delay_clock {pin} {
  for {set k 0} {$k < 4} {incr k} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name clock_break_$k
  }
  set ::victim [get_full_name $pin]
  puts "four delay cells put ahead of $::victim"
}

proc pin_label {name} {
  if {[info exists ::victim] && $name eq $::victim} {
    return "$name, behind the delay cells"
  }
  return $name
}

# Return the late rising arrival at each pin
proc arrivals {pins} {
  set result {}
  foreach pin $pins {
    lappend result [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  return $result
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Return count, earliest, latest, mean and skew of a set of pins
proc spread {pins} {
  set measured {}
  set missing 0
  foreach entry [arrivals $pins] {
    if {[string is double -strict [lindex $entry 1]] && abs([lindex $entry 1]) < 1e6} {
      lappend measured $entry
    } else {
      incr missing
    }
  }
  if {$missing} {
    fail "$missing clock pins have no arrival"
  }
  if {$measured eq ""} {
    return {}
  }
  set measured [lsort -real -index 1 $measured]
  set values [lmap entry $measured {lindex $entry 1}]
  set first [lindex $measured 0]
  set last [lindex $measured end]
  return [dict create count [llength $values] earliest [lindex $first 0] latest [lindex $last 0] \
    min [lindex $first 1] max [lindex $last 1] mean [mean $values] skew [expr {[lindex $last 1] - [lindex $first 1]}]]
}

proc describe {figures} {
  return [format "%d clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" [dict get $figures count] \
    [dict get $figures min] [dict get $figures max] [dict get $figures mean] [dict get $figures skew]]
}

# Report the port registers against the mean arrival
proc report_port_registers {label pins average} {
  set worst 0.0
  set outside 0
  foreach entry [arrivals $pins] {
    lassign $entry name value
    set offset [expr {$value - $average}]
    if {abs($offset) > 0.3} {
      incr outside
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  puts [format "%s: %d registers, worst offset from the mean %+.3f ns, %d beyond 0.3 ns" $label [llength $pins] \
    $worst $outside]
}

# Follow a pad's net through buffers and delay cells to the register it feeds, or from it back to one
# Antenna diodes on the way are no loads.
proc pad_register {pad pin} {
  set net [[[ord::get_db_block] findITerm $pad/$pin] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    if {$pin eq "p2c"} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          lappend next $iterm
        }
      }
      if {[llength $next] != 1} {
        return {}
      }
      set inst [[lindex $next 0] getInst]
    } else {
      set inst [[$net getFirstOutput] getInst]
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      return [get_pins [$inst getName]/CLK]
    }
    set net [[expr {$pin eq "p2c" ? [$inst getFirstOutput] : [$inst findITerm A]}] getNet]
  }
  return {}
}

# Collect the clock pins of the mode
set adc_pins [clock_pins adc_clk]
set ring_branch [dict create]
if {[llength [get_cells -quiet $clock_mux]] == 1} {
  foreach pin [branch_pins [get_pins $clock_mux/X]] {
    dict set ring_branch [get_full_name $pin] $pin
  }
}
set through 0
foreach pin $adc_pins {
  if {[dict exists $ring_branch [get_full_name $pin]]} {
    incr through
  }
}
puts "adc_clk reaches [llength $adc_pins] register and memory clock pins, $through of them through $clock_mux"

# Delay a clock for the negative tests
# CLOCK_BREAK delays an adc_clk register of the mode. CLOCK_BREAK_SCAN delays a ring register, which only
# scan mode counts for adc_clk, so every other mode must still pass.
if {[info exists ::env(CLOCK_BREAK)] && [llength $adc_pins]} {
  delay_clock [lindex $adc_pins 0]
}
if {[info exists ::env(CLOCK_BREAK_SCAN)]} {
  if {![dict size $ring_branch]} {
    give_up "no register below $clock_mux to delay"
  }
  delay_clock [dict get $ring_branch [lindex [lsort [dict keys $ring_branch]] 0]]
}

# Hold adc_clk to its insertion and skew limits
set adc [spread $adc_pins]
if {$adc eq ""} {
  fail "adc_clk reaches no clock pin"
  finish "no clock pins"
}
puts "adc_clk: [describe $adc]"
puts "  earliest [pin_label [dict get $adc earliest]]"
puts "  latest [pin_label [dict get $adc latest]]"
if {[dict get $adc max] > 3.5} {
  fail [format "adc_clk insertion %.3f ns (at most 3.5) at %s" [dict get $adc max] [pin_label [dict get $adc latest]]]
}
if {[dict get $adc skew] > 0.6} {
  fail [format "adc_clk skew %.3f ns (at most 0.6) from %s to %s" [dict get $adc skew] \
    [pin_label [dict get $adc earliest]] [pin_label [dict get $adc latest]]]
}
set adc_mean [dict get $adc mean]

# Report ring_clk where it is defined
if {[llength [get_clocks -quiet ring_clk]]} {
  set ring [spread [clock_pins ring_clk]]
  if {$ring ne ""} {
    puts "ring_clk: [describe $ring]"
  }
}

# Report where the ring branch joins the adc_clk tree
# The ring registers take adc_clk through the mux only in scan. Their lateness against the other registers
# is how much earlier in the tree the mux's adc_clk input must be taken.
if {$mode eq "scan"} {
  if {![dict size $ring_branch]} {
    fail "no register found below $clock_mux"
  } else {
    set ring_pins {}
    set other_pins {}
    foreach pin $adc_pins {
      if {[dict exists $ring_branch [get_full_name $pin]]} {
        lappend ring_pins $pin
      } else {
        lappend other_pins $pin
      }
    }
    set ring [spread $ring_pins]
    set other [spread $other_pins]
    foreach {label figures} [list "ring registers" $ring "other registers" $other] {
      if {$figures ne ""} {
        puts [format "%s: %d pins, arrival %.3f to %.3f ns, mean %.3f ns" $label [dict get $figures count] \
          [dict get $figures min] [dict get $figures max] [dict get $figures mean]]
      }
    }
    set input [get_pins $clock_mux/A1]
    set net [get_nets -of_objects $input]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    puts [format "%s/A1 on net %s, driven by %s (%s), arrival %.3f ns there and %.3f ns at X" $clock_mux \
      [get_full_name $net] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
      [get_property $input arrival_max_rise] [get_property [get_pins $clock_mux/X] arrival_max_rise]]
    if {$ring ne "" && $other ne ""} {
      puts [format "ring registers are %+.3f ns from the other registers on the mean" \
        [expr {[dict get $ring mean] - [dict get $other mean]}]]
    }

    # List the tree above the mux
    while {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set library_cell [get_property $cell liberty_cell]
      if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
        break
      }
      set net [get_nets -of_objects [get_pins -filter "direction == input" -of_objects $cell]]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      puts [format "  above: net %s, driven by %s (%s), arrival %.3f ns, fanout %d" [get_full_name $net] \
        [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
        [get_property $driver arrival_max_rise] \
        [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]]
    }
  }
}

# Report the port registers and paths in functional mode
if {$mode eq "func"} {

  # Find the registers at the ADC and stream pads
  set adc_registers {}
  set stream_registers {}
  foreach pad [[ord::get_db_block] getInsts] {
    set name [$pad getName]
    if {[string match u_pad_adc_data_* $name]} {
      lappend adc_registers {*}[pad_register $name p2c]
    } elseif {[regexp {^u_pad_out_(data_[0-9]+|valid|last)$} $name]} {
      lappend stream_registers {*}[pad_register $name c2p]
    }
  }
  set stream_ports [get_ports {out_data* out_valid out_last}]

  # Report them against the mean arrival
  report_port_registers "ADC pad registers" $adc_registers $adc_mean
  report_port_registers "stream registers" $stream_registers $adc_mean
  puts [format "clock_forward input: %+.3f ns from the mean" \
    [expr {[get_property [get_pins u_core.u_clock_forward.u_cell/A] arrival_max_rise] - $adc_mean}]]

  # Report slack by group
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min

  # Report the worst port paths
  report_checks -path_delay min -from [get_ports {adc_data* ring_din ring_frame}] -format full_clock_expanded
  report_checks -path_delay max -from [get_ports {adc_data* ring_din ring_frame}]
  report_checks -path_delay min -to $stream_ports -format full_clock_expanded
  report_checks -path_delay max -to $stream_ports -format full_clock_expanded

  # Report the worst internal paths
  report_checks -path_delay min -group_path_count 3
  report_checks -path_delay max -group_path_count 3
}

finish "adc_clk [describe $adc]"

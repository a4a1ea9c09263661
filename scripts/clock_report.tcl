# Clock and port timing, one corner

set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]

# Read one corner's views
lassign [dict get $views $corner] cells pads suffix
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach memory {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $memories/${memory}_$suffix.lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "corner $corner, [file tail $::env(CLOCK_DB)]"

# Delay one register's clock for the negative test
if {[info exists ::env(CLOCK_BREAK)]} {
  set victim [lindex [all_registers -clock adc_clk -clock_pins -edge_triggered] 0]
  for {set k 0} {$k < 4} {incr k} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $victim -buffer_name clock_break_$k
  }
  puts "four delay cells put ahead of [get_full_name $victim]"
}

# Return the late rising arrival at each clock pin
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

# Report the spread of a clock at its registers and memories
# Registers that a clock mux also reaches count only under their other clock.
proc report_clock {clock {other {}}} {
  set pins {}
  set others {}
  if {$other ne ""} {
    set others [lmap pin [all_registers -clock $other -clock_pins -edge_triggered] {get_full_name $pin}]
  }
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_full_name $pin] ni $others} {
      lappend pins $pin
    }
  }
  set values {}
  foreach entry [arrivals $pins] {
    set value [lindex $entry 1]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  set average [mean $values]
  set latest [tcl::mathfunc::max {*}$values]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$values]}]
  puts [format "%s: %d clock pins, insertion %.3f to %.3f, mean %.3f, skew %.3f ns" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] $latest $average $skew]

  # Hold adc_clk to its insertion and skew limits
  if {$clock eq "adc_clk" && ($latest > 3.5 || $skew > 0.6)} {
    puts [format "FAIL adc_clk: insertion %.3f ns (at most 3.5), skew %.3f ns (at most 0.6)" $latest $skew]
    set ::clock_failures 1
  }
  return $average
}
set clock_failures 0
set adc_mean [report_clock adc_clk ring_clk]
report_clock ring_clk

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
proc pad_register {pad pin} {
  set net [[[ord::get_db_block] findITerm $pad/$pin] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    if {$pin eq "p2c"} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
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

# Fail on a clock over its limits
if {$clock_failures} {
  exit 1
}

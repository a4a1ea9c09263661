# Core reset release band: how long after the adc_clk edge that releases the core a ring_clk edge may still miss it
#
# The interface (section Core reset release) numbers the ring_clk edges from 1 after the adc_clk edge at which the
# core leaves reset, and lets an edge that comes less than 4 ns after that adc_clk edge go uncounted. Between the
# pins, the release travels from u_core.reset_register (adc_clk) to the data input of the first stage of the ring
# side's core reset synchronizer (ring_clk). With both clocks at one period and phase, and no exception on the
# crossing, a setup check against the next ring_clk edge and a hold check against the same edge give the band:
#   late edge of the band  = period - setup slack  (a ring_clk edge at least this late counts)
#   early edge of the band = hold slack            (a ring_clk edge at most this late does not count)
# The late edge must lie under the interface's 4 ns, and the early edge above 0, so that no ring_clk edge at or
# before the adc_clk edge counts. Both are taken at one corner, in functional mode (outside scan), on the
# corner's sign-off parasitics and with sign-off's derating of 5% either way.
#
# BAND_DB, BAND_CORNER (slow or fast), BAND_SPEF, BAND_LIMIT (ns); BAND_SUMMARY appends one line;
# BAND_BREAK, for the negative run, derates the data cells' late delays by that factor.

set corner $::env(BAND_CORNER)
set limit $::env(BAND_LIMIT)
set period 10.0
set check_label "reset band $corner"
set check_summary_label $corner
set check_summary [expr {[info exists ::env(BAND_SUMMARY)] ? $::env(BAND_SUMMARY) : ""}]
set check_setup "cannot measure"
source [file join [file dirname [info script]] corner_check.tcl]

# Read the corner's views, the layout and its parasitics
read_corner_views $corner
if {![file exists $::env(BAND_DB)]} {
  give_up "no database $::env(BAND_DB)"
}
read_db $::env(BAND_DB)
if {![file exists $::env(BAND_SPEF)]} {
  give_up "no parasitics $::env(BAND_SPEF)"
}
read_spef $::env(BAND_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "unparsed annotation report: $annotation"
}
if {$partial > 0} {
  give_up "$partial drivers are partly annotated by $::env(BAND_SPEF), which is not of this layout"
}
puts "corner $corner, [file tail $::env(BAND_DB)], parasitics [file tail $::env(BAND_SPEF)]"

# Functional mode, both clocks at one period and phase, board drivers as in the constraints
create_clock -name adc_clk -period $period [get_ports adc_clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode[0]}]
set_case_analysis 0 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {adc_clk ring_clk}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Find the release's launch and capture
# Timing repair may have cloned both registers, so every copy counts: each synchronizer reset must be reached
# from at least one copy of the release register.
set launch_pins {}
foreach cell [get_cells -quiet {u_core.reset_register$*}] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne ""} {
    lappend launch_pins $pin
  }
}
set capture_pins {}
foreach cell [get_cells -quiet {u_core.u_ring_if.u_core_reset.first$*}] {
  set pin [get_pins -quiet [get_full_name $cell]/D]
  if {$pin ne ""} {
    lappend capture_pins $pin
  }
}
puts "release registers: [lmap pin $launch_pins {get_full_name $pin}]"
puts "synchronizer inputs: [lmap pin $capture_pins {get_full_name $pin}]"
if {[llength $launch_pins] == 0 || [llength $capture_pins] == 0} {
  give_up "found [llength $launch_pins] release registers and [llength $capture_pins] synchronizer inputs"
}

# Negative run: make the data cells' late delays BAND_BREAK times as long, the clocks' unchanged
if {[info exists ::env(BAND_BREAK)]} {
  set_timing_derate -late -data -cell_delay $::env(BAND_BREAK)
  puts "data cells' late delays derated by $::env(BAND_BREAK)"
}

# Setup against the next ring_clk edge gives the late edge, hold against the same edge the early one
set late -1e9
set early 1e9
set worst {}
foreach pin $capture_pins {
  set name [get_full_name $pin]
  foreach {check delay} {setup max hold min} {
    set found 0
    foreach clock_pin $launch_pins {
      set paths [find_timing_paths -from $clock_pin -to $pin -path_delay $delay]
      if {[llength $paths] == 0} {
        continue
      }
      set found 1
      set slack [get_property [lindex $paths 0] slack]
      if {![string is double -strict $slack]} {
        give_up "unread $check slack to $name: $slack"
      }
      if {$check eq "setup"} {
        set edge [expr {$period - $slack}]
        if {$edge > $late} {
          set late $edge
          set worst [list $clock_pin $pin]
        }
      } else {
        set edge $slack
        if {$edge < $early} { set early $edge }
      }
      puts [format "%-8s %s to %s: slack %.3f ns, band edge %.3f ns" $check \
        [get_full_name $clock_pin] $name $slack $edge]
    }
    if {!$found} {
      give_up "no $check path to $name from a release register"
    }
  }
}
report_checks -from [lindex $worst 0] -to [lindex $worst 1] -path_delay max -format full_clock_expanded
if {$late >= $limit} {
  fail [format "a ring_clk edge %.3f ns after the release may be missed, at or over the interface's %.1f ns" $late $limit]
}
if {$early <= 0} {
  fail [format "a ring_clk edge %.3f ns after the release may already count, so an edge at the adc_clk edge may count" $early]
}
finish [format "band %.3f to %.3f ns, limit %.1f ns" $early $late $limit]

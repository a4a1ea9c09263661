# Shared by the own timing checks that judge one corner in a session: their verdict and the corner's views
#
# Before sourcing, set ::check_label (the words after FAIL or PASS), ::check_summary_label (the start of the
# summary line), ::check_summary (a file that the summary line is appended to, or empty) and ::check_setup (the
# words that say what a set-up failure stopped).

set ::failures {}

# Record a failed check
proc fail {reason} {
  puts "FAIL $::check_label: $reason"
  lappend ::failures $reason
}

# Write the summary line and leave
proc finish {figures} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  if {$::check_summary ne ""} {
    set summary [open $::check_summary a]
    puts $summary "$::check_summary_label: $figures, $verdict"
    close $summary
  }
  puts "$verdict $::check_label"
  exit [expr {$verdict eq "FAIL"}]
}

# Stop on a check that cannot be set up
proc give_up {reason} {
  fail "$::check_setup, $reason"
  finish "not measured"
}

# Read one corner's libraries: standard cells, pads and both memories
proc read_corner_views {corner} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
  if {![dict exists $views $corner]} {
    give_up "no corner $corner"
  }
  lassign [dict get $views $corner] cells pads suffix
  read_liberty $platform/lib/$cells.lib
  read_liberty $platform/lib/$pads.lib
  foreach memory {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $memories/${memory}_$suffix.lib
  }
}

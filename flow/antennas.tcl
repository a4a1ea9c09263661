# Repairs after global route

# Restore the stream ports for the written constraints
unset_path_exceptions -to [get_ports {out_data* out_valid out_last}]

# Give the memories' pins their diodes
# The repairs above are done, so no buffer comes between a diode and its memory pin after this.
source [file join [file dirname [info script]] macro_diodes.tcl]
global_route -start_incremental
macro_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_diodes.rpt

# Repair antennas with margin for the detailed router's longer wires
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Report what is left
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

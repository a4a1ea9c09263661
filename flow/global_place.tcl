# After global placement

# Add the spare cells, then stitch the scan chains through their flops
set flow_dir [file dirname [info script]]
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# Keep the spare gates and ties from repair, resizing and removal
# The flops stay free, since the tree builder moves their clock pins and repair may buffer the chain nets into
# their scan inputs, which a dont_touch pin refuses. Their places are locked like the rest.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "spare gates and ties kept: $spares"

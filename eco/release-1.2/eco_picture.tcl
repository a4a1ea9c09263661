# ECO cells picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# Highlight the cells that the ECO added
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_clipped_* $name] || [string match {u_core.gate_clipped*} $name] ||
      [string match {u_core.u_readout.header_flags\\\[14\\\]*} $name]} {
    gui::highlight_inst $name 0
    incr count
  }
}
puts "eco_picture: $count cells highlighted"

# Show the cells and the lower metals
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
foreach layer {Metal1 Metal2 Metal3} {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $::env(PICTURE_AREA) -width 1200 $::env(PICTURE_FILE)
puts "eco_picture: wrote $::env(PICTURE_FILE)"

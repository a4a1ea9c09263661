# Spare cell picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# Highlight the spare groups
# Gates and ties go in one colour and the flops in another, so the scan flops that a fix would take stand out.
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_*_flop_* $name]} {
    gui::highlight_inst $name 1
    incr count
  } elseif {[string match spare_* $name]} {
    gui::highlight_inst $name 0
    incr count
  }
}
puts "spare_picture: $count cells highlighted"

# Show the cells and the macros only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -width 1600 $::env(PICTURE_FILE)
puts "spare_picture: wrote $::env(PICTURE_FILE)"

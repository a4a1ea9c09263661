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
set picture [file normalize $::env(PICTURE_FILE)]
file delete -force $picture
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1600 $picture
if {![file exists $picture]} {
  puts "spare_picture: no picture written to $picture"
  exit 1
}
puts "spare_picture: wrote $picture"

# Global route setup

# Keep the clock trunk and the tree's inner nets on the upper metals
# Only nets that clock no register directly take this range, so the leaves stay on the signal layers.
set_routing_layers -clock Metal5-TopMetal2

# Take the tree's double-spacing rules off
# On the few upper tracks they overflow, and the router then spends twenty minutes removing them one by one.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "clock nets without their spacing rule: $cleared"

# Keep signal wires 5 um from the wide TopMetal2 supply shapes
# TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a run of 50 um, while the router keeps only
# the 1.64 um minimum. An obstruction 3.4 um wider than each strap, ring and stub on every side makes up
# the difference.
set block [ord::get_db_block]
set top_metal_2 [[[ord::get_db] getTech] findLayer TopMetal2]
set margin [expr {round(3.4 * [$block getDbUnitsPerMicron])}]
set wide [expr {5 * [$block getDbUnitsPerMicron]}]
set obstructions 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal_2 || min([$box getDX], [$box getDY]) < $wide} continue
      odb::dbObstruction_create $block $top_metal_2 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      incr obstructions
    }
  }
}
puts "TopMetal2 keep-outs beside wide supply shapes: $obstructions"

# Repair at global route with margin for detailed routing
# Sign-off on the routed design read one long net 0.7 ns worse in setup, slews over the limit on some long
# nets, and SRAM input hold 0.04 ns short at fast, all of which the flow's estimate here had met.
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(HOLD_SLACK_MARGIN) 0.1
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30

# Keep repair off the stream ports
# As in the tree stage, both corners in one session mix the forwarded clock's latency.
set_false_path -to [get_ports {out_data* out_valid out_last}]

# Power grid

# Connect cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring, fed by the core supply pads
# Each rail is 30 um wide to hold the pad-to-ring drop to 4 mV. TopMetal2 lines wider than
# 5 um need 5 um to a parallel neighbour (TM2.bR), so the rails are 5 um apart and 5 um
# off the core edge, where the nearest TopMetal2 strap ends.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 30.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads -connect_to_pad_layers TopMetal2

# Follow the cell rows on Metal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Cover the core with TopMetal straps
# TopMetal2 straps are 10 um wide and 40 um apart (pitch 100), well over the 5 um that
# TM2.bR asks of lines wider than 5 um. No Metal5 straps run over the cell rows, so
# Metal5 stays free for the capture bus. The TopMetal1 offset keeps every strap at least
# 2.6 um clear of a memory's west or east edge: a strap across an edge stacks its row vias
# down to Metal1 beside the memory grid's Metal5 vias, closer than TV1.b and M5.b allow.
# The offsets count from the core's snapped west and south edges. TopMetal1 keeps the lattice that the
# memories' edges were cleared against, with the VDD strap's west edge at x = 10.32 um modulo 100 on the die,
# wherever the core's west edge lies.
set block [ord::get_db_block]
set core_left [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
set strap_offset [expr {fmod(10.32 - $core_left + 1000.0, 100.0)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 44.0 -pitch 100.0 -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 40.0 -pitch 100.0 -offset 20.0 \
  -extend_to_core_ring

# Halve the TopMetal2 pitch over the core
# Each net's TopMetal2 straps stand 100 um apart, and in run signoff-3 the drop in the filter field came from
# them, not from the rows. A second set 25 um above the first joins only TopMetal1, so it takes no lower track,
# and it stops at the core edge, clear of the pad connections in the ring.
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 40.0 -pitch 100.0 -offset 45.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross each memory's Metal4 supply pins with Metal5 straps joined to TopMetal1
# VDD! covers only the bottom 38.8 um of a macro (the top in MX), so a 16 um pitch puts
# at least two VDD straps over it in either orientation. The straps stay over the
# memory's supply pins, so none reaches the row vias beside it.
define_pdn_grid -name memory -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid memory -layer Metal5 -width 2.4 -spacing 5.6 -pitch 16.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# Placement supplies

# Connect the cells added since the floorplan
# Repair buffers, lockup latches, spare cells and their ties come after the grid's own global_connect.
source [file join [file dirname [info script]] supplies.tcl]
connect_supplies placement

# ANAFI-LAR clipped-gate ECO sign-off configuration

include = ["signoff/anafi_lar.limits.toml", "signoff/anafi_lar_common.toml", "signoff/decks_$decks.toml"]
name = "anafi_lar-clipped"
design = "eco/design.json"
patience = 6

# The layout is the ECO's (flow variant clipped), on release 1.1's final database (flow variant eco); the
# netlist comes from synthesis of the patched copy
[vars]
layout_stage = "6_final"
release = "build/pd/results/ihp-sg13g2/anafi_lar/eco"
results = "build/pd/results/ihp-sg13g2/anafi_lar/clipped"
synthesis = "build/eco/pd/results/ihp-sg13g2/anafi_lar/base"
power_run = "test=power_virus"
power_from = "pv_window_start_ns"
power_to = "pv_window_end_ns"
decks = "fast"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/$layout_stage.odb"
gds = "$results/6_final.gds"

# Frozen release 1.1
# The two new registers are the only new sinks of the clock tree. The ECO's other cells and the fillers that it
# removes under them change none of the kept items.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.gate_clipped*", "u_core.u_readout.header_flags*14*"]
reason = "the flag's register and the record header's flag 14 register are new sinks of adc_clk leaf 382"

# ECO targets
# The resynthesized patch is 26 cells (24 gates and the 2 registers) by make eco-patch-cells: the cells on paths
# into the new registers that feed nothing else, and every cell on paths out of them. The ECO may add twice that.
# The ECO unroutes 66 nets, and the router's repair moved the wires of 33 more in run clipped-1.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 52

[[goal]]
figure = "nets_rerouted"
max = 99

# Faults of this project
[[fault]]
patch = "tests/faults/stuck_sram_bit_clipped.patch"
fails = "bench:run/test=bist"

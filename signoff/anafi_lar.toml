# ANAFI-LAR sign-off configuration

include = ["signoff/anafi_lar.limits.toml", "signoff/anafi_lar_common.toml", "signoff/decks_$decks.toml"]
design = "design.json"
patience = 6

# The layout is the ECO round's (flow variant eco); the netlist comes from synthesis in the base variant
# A trial on an earlier stage or a saved copy: -D results=build/pd/results/ihp-sg13g2/anafi_lar/base -D layout_stage=3_place
# Power on the sustained workload: -D power_run=test=workload -D power_from=workload_window_start_ns -D power_to=workload_window_end_ns
[vars]
layout_stage = "6_final"
results = "build/pd/results/ihp-sg13g2/anafi_lar/eco"
synthesis = "build/pd/results/ihp-sg13g2/anafi_lar/base"
power_run = "test=power_virus"
power_from = "pv_window_start_ns"
power_to = "pv_window_end_ns"
decks = "fast"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/$layout_stage.odb"
gds = "$results/6_final.gds"

# Faults of this project
[[fault]]
patch = "tests/faults/stuck_sram_bit.patch"
fails = "bench:run/test=bist"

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
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The fillers are the ones that the ECO removes under its new cells, as its log lists them (run clipped-1).
except = [
  "eco_clipped_*", "u_core.gate_clipped*", "u_core.u_readout.header_flags?14?*",
  "FILLER_267_2317", "FILLER_267_2319", "FILLER_267_2321", "FILLER_267_2323", "FILLER_270_2032", "FILLER_270_2034",
  "FILLER_270_2036", "FILLER_270_2038", "FILLER_273_2050", "FILLER_273_2052", "FILLER_273_2054", "FILLER_273_2056",
  "FILLER_274_1553", "FILLER_274_1555", "FILLER_274_1557", "FILLER_274_1559", "FILLER_274_1768", "FILLER_274_1770",
  "FILLER_274_1772", "FILLER_274_1774", "FILLER_278_1338", "FILLER_278_1340", "FILLER_278_1342", "FILLER_278_1344",
  "FILLER_279_1358", "FILLER_279_1360", "FILLER_279_1362", "FILLER_279_1364", "FILLER_279_1968", "FILLER_279_1970",
  "FILLER_279_1972", "FILLER_283_1429", "FILLER_283_1431", "FILLER_283_1433", "FILLER_285_1233", "FILLER_285_1235",
  "FILLER_285_1237", "FILLER_285_1239", "FILLER_287_1793", "FILLER_287_1795", "FILLER_287_1797", "FILLER_287_1799",
  "FILLER_289_1938", "FILLER_289_1940", "FILLER_289_1942", "FILLER_297_1740", "FILLER_297_1742", "FILLER_297_1744",
  "FILLER_297_1746", "FILLER_297_1748", "FILLER_297_1750", "FILLER_297_1752", "FILLER_297_1754", "FILLER_297_1756",
  "FILLER_297_1758", "FILLER_297_1760", "FILLER_297_1762", "FILLER_297_1764", "FILLER_297_1766", "FILLER_297_1768",
  "FILLER_297_1770", "FILLER_297_1772", "FILLER_297_1774", "FILLER_300_1703", "FILLER_300_1705", "FILLER_300_1707",
  "FILLER_300_1709", "FILLER_300_1711", "FILLER_300_1713", "FILLER_300_1715", "FILLER_300_1717", "FILLER_300_1719",
  "FILLER_300_1721", "FILLER_300_1723", "FILLER_300_1725", "FILLER_300_1727", "FILLER_300_1729", "FILLER_300_1731",
  "FILLER_300_1733", "FILLER_300_1735", "FILLER_300_1737", "FILLER_304_1785", "FILLER_304_1787", "FILLER_304_1789",
  "FILLER_304_1791", "FILLER_304_1793", "FILLER_308_1545", "FILLER_308_1547", "FILLER_310_1675", "FILLER_310_1677",
  "FILLER_310_1679", "FILLER_313_1640", "FILLER_313_1642", "FILLER_313_1644", "FILLER_313_1646", "FILLER_365_1593",
  "FILLER_365_1595", "FILLER_365_1597"
]
reason = "the ECO adds the flag's logic (eco_clipped_*) and its two registers, each a new clock sink, and removes the fillers under the new cells"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

# Faults of this project
[[fault]]
patch = "tests/faults/stuck_sram_bit_clipped.patch"
fails = "bench:run/test=bist"

# ANAFI-LAR sign-off settings shared by release 1.1 and the clipped-gate ECO

# Pad views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Status outputs, sampled by the board with adc_clk
[[timing.port]]
name = ["st_busy", "st_link_fault", "st_bist_done", "st_bist_fail"]
modes = ["func", "link", "bist"]
output_ns = [0.0, 0.0]

# Scan shift at 40 ns
[[timing.port]]
name = "adc_data*"
modes = ["scan"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["ring_din", "ring_frame", "scan_en", "scan_in*"]
modes = ["scan"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["out_data*", "out_valid", "out_last"]
modes = ["scan"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_dout", "st_busy", "st_link_fault", "st_bist_done", "st_bist_fail"]
modes = ["scan"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "link", "bist"]
input_ns = [0.0, 2.5]

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/anafi_lar_func.sdc"]

[[mode]]
name = "link"
sdc = ["constraints/anafi_lar_link.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/anafi_lar_bist.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/anafi_lar_scan.sdc"]

# Memories
# The models wrap the kit's behavioural memory and can stick one read bit of one chosen macro, which the bench
# run test=bist_macros sets for each macro in turn. With no macro chosen they pass the kit's model unchanged.
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/sram_fault_models.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault_models.v"]

# Power window
[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Crossings
[[crossing]]
scheme = "other"
modes = ["scan"]
from = ["rst_n", "ring_rst_n", "shot_t0"]
reason = "in scan both resets come straight from their pins and change only with adc_clk stopped; shot_t0 is ignored in scan"

[[crossing]]
scheme = "synchroniser"
from = ["shot_t0"]
to = ["u_core.u_ingest.u_marker_sync.first"]
reason = "laser fire marker, an asynchronous pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_if.request"]
reason = "request toggle of the ring command handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_config_regs.acknowledge"]
reason = "acknowledge toggle of the ring command handshake. The core reset also clears it at once, and the ring side judges it in acknowledge_seen, one ring_clk stage after it sees the synchronized core reset, to avoid taking that change as the acknowledge of an outstanding command"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync.first"]
reason = "core reset pin, synchronized before it forces the macro enables low and clears the core"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_core.u_ring_if.u_ring_reset.first", "u_core.u_ring_if.u_ring_reset.second"]
reason = "ring reset pin, asserted at once in the ring domain and released by its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_core.u_config_regs.u_ring_reset.first"]
reason = "ring reset pin, synchronized into the adc_clk domain in assertion and release, where it clears the core end of the handshake at one edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.reset_register"]
to = ["u_core.u_ring_if.u_core_reset.first"]
reason = "the core reset, synchronized into the ring domain in assertion and release, where it clears the ring end of the handshake and the held command at one edge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.command_data", "u_core.u_ring_if.command_header"]
to = ["u_core.u_config_regs.command_data", "u_core.u_config_regs.command_address", "u_core.u_config_regs.command_space", "u_core.u_config_regs.command_write"]
reason = "held ring command, taken in the adc_clk domain only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_config_regs.data_register", "u_core.u_config_regs.status_register"]
to = ["u_core.u_ring_if.shift_register"]
reason = "held reply, loaded into the ring shift register only after the synchronized acknowledge toggle"

# Scan chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "st_busy", "st_link_fault", "st_bist_done", "st_bist_fail"]
stage = "layout"
reason = "scan_in feeds the chain heads, and in scan mode the status outputs carry the chain tails instead of scan_in"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain changes clock branch"

# Board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_last/pad", "u_pad_ring_dout/pad", "u_pad_st_*/pad"]
reason = "the board's 10 pF load is beyond the pad's own capacitance and slew limits, inside its timing tables (up to 15 pF for the 16 mA pad, 30 pF for the 30 mA pad)"

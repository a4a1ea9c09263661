# ANAFI-LAR scan mode

set anafi_mode scan
source constraints/anafi_lar.sdc

# Open the clock gates that scan enables
# The timer carries a gate's GATE = 0 through to GCLK even when SCE is 1, which the cell's own table
# contradicts, so in scan it would stop adc_clk at the link check and memory BIST gates and leave their
# registers untimed. Holding GATE at 1 gives the clock that these registers get in silicon.
set_case_analysis 1 [get_pins {u_core.u_ingest.u_link_gate.u_cell/GATE u_core.u_bist_gate.u_cell/GATE}]

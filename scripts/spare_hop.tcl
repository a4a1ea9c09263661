# Spare gate hop delay

# Build a register-to-register path of drive 1 spare gates
# Each gate's output can carry the wire of one hop to or from a spare group, given as a lumped load, since the
# wire's own RC delay over a few hundred um is a few ps beside the gate's.
set work $::env(HOP_WORK)
file mkdir $work
set netlist [open $work/hop.v w]
puts $netlist {module hop (input clk, input rst_n, input a, output y);
  wire q0, n1, n2, n3, n4, n5, n6;
  sg13g2_sdfrbpq_1 r0 (.CLK(clk), .D(a), .SCD(1'b0), .SCE(1'b0), .RESET_B(rst_n), .Q(q0));
  sg13g2_nand2_1 g1 (.A(q0), .B(1'b1), .Y(n1));
  sg13g2_nor2_1 g2 (.A(n1), .B(1'b0), .Y(n2));
  sg13g2_nand2_1 g3 (.A(n2), .B(1'b1), .Y(n3));
  sg13g2_nor2_1 g4 (.A(n3), .B(1'b0), .Y(n4));
  sg13g2_a21oi_1 g5 (.A1(n4), .A2(1'b1), .B1(1'b0), .Y(n5));
  sg13g2_mux2_1 g6 (.A0(n5), .A1(1'b0), .S(1'b0), .X(n6));
  sg13g2_sdfrbpq_1 r1 (.CLK(clk), .D(n6), .SCD(1'b0), .SCE(1'b0), .RESET_B(rst_n), .Q(y));
endmodule}
close $netlist

# Read the slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $work/hop.v
link_design hop
create_clock -name clk -period 10 [get_ports clk]
set_input_transition 0.2 [all_inputs]

# Time each gate with and without a hop on its output
# The hop's capacitance is the flow's signal wire estimate over the spare distance.
set distance $::env(HOP_DISTANCE)
set hop_load [expr {$distance * 1.73072e-4}]
puts [format "hop of %.0f um: %.1f fF" $distance [expr {$hop_load * 1000}]]
foreach {net gate} {q0 r0/Q n1 g1/Y n2 g2/Y n5 g5/Y n6 g6/X} {
  set_load $hop_load [get_nets $net]
  set loaded [get_property [get_pins r1/D] slack_max]
  set_load 0.0 [get_nets $net]
  set base [get_property [get_pins r1/D] slack_max]
  puts [format "hop after %-3s adds %.3f ns at slow" [lindex [split $gate /] 0] [expr {$base - $loaded}]]
}

name,net,workload,x_um,y_um,before_mv,after_mv,after_instance,after_x_um,after_y_um,rail_worst_mv
V1,VDD,power_virus,998,1108,3.588,3.311,clkbuf_leaf_156_adc_clk_tap_out,1018.3,1129.7,3.564
V2,VDD,power_virus,1010,1221,3.455,3.421,clkbuf_leaf_165_adc_clk_tap_out,982.3,1266.8,3.564
V3,VDD,power_virus,906,1123,,3.386,u_core.u_filter_bank.past\[56\]$_DFF_PN0_,898.1,1130.7,3.564
G1,VSS,power_virus,1243,1270,2.823,2.382,u_core.u_threshold_servo.g_filter\[2\].taken_threshold\[12\]$_DFFE_PN0P_,1249.9,1247.1,2.508
G2,VSS,power_virus,831,945,2.816,2.329,clkload442,853.4,997.6,2.508
G3,VSS,power_virus,959,968,2.808,2.470,clkbuf_7_115__f_adc_clk_tap_out,978.0,975.6,2.508
V1,VDD,workload,998,1108,2.981,2.619,clkbuf_leaf_156_adc_clk_tap_out,1018.3,1129.7,2.777
V2,VDD,workload,1010,1221,2.833,2.702,clkbuf_leaf_165_adc_clk_tap_out,982.3,1266.8,2.777
V3,VDD,workload,906,1123,2.839,2.714,u_core.u_filter_bank.past\[56\]$_DFF_PN0_,898.1,1130.7,2.777
G1,VSS,workload,1243,1270,,1.852,clkbuf_leaf_170_adc_clk_tap_out,1186.3,1277.2,2.075
G2,VSS,workload,831,945,2.468,1.963,u_core.u_filter_bank.past\[278\]$_DFF_PN0_,858.7,891.8,2.075
G3,VSS,workload,959,968,2.405,2.048,clkbuf_7_115__f_adc_clk_tap_out,978.0,975.6,2.075

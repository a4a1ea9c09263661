name,net,workload,x_um,y_um,before_mv,after_mv,after_instance,after_x_um,after_y_um,rail_worst_mv
V1,VDD,power_virus,998,1108,3.588,3.382,u_core.u_filter_bank.g_filter\[1\].u_filter.prefix_0\[13\]$_DFF_PN0_,1016.2,1153.4,3.692
V2,VDD,power_virus,1010,1221,3.455,3.451,clkbuf_leaf_160_adc_clk_tap_out,1033.7,1235.6,3.692
V3,VDD,power_virus,906,1123,,3.332,clkload471,927.3,1152.5,3.692
G1,VSS,power_virus,1243,1270,2.823,2.353,clkbuf_6_8_0_adc_clk_tap_out,1270.3,1231.9,2.498
G2,VSS,power_virus,831,945,2.816,2.367,clkbuf_leaf_33_adc_clk_tap_out,872.9,922.7,2.498
G3,VSS,power_virus,959,968,2.808,2.401,clkbuf_leaf_126_adc_clk_tap_out,941.5,975.6,2.498
V1,VDD,workload,998,1108,2.981,2.704,u_core.u_ingest.sample_register\[59\]$_DFF_PN0_,996.5,1153.4,2.831
V2,VDD,workload,1010,1221,2.833,2.743,clkbuf_leaf_160_adc_clk_tap_out,1033.7,1235.6,2.831
V3,VDD,workload,906,1123,2.839,2.664,clkload471,927.3,1152.5,2.831
G1,VSS,workload,1243,1270,,1.830,clkbuf_6_8_0_adc_clk_tap_out,1270.3,1231.9,2.089
G2,VSS,workload,831,945,2.468,2.005,_22114_,848.8,922.0,2.089
G3,VSS,workload,959,968,2.405,2.001,clkbuf_leaf_126_adc_clk_tap_out,941.5,975.6,2.089

name,net,workload,x_um,y_um,before_mv,after_mv,after_instance,after_x_um,after_y_um,rail_worst_mv
V1,VDD,power_virus,998,1108,3.588,3.300,clkbuf_leaf_125_adc_clk_tap_out,1011.6,1115.6,3.356
V2,VDD,power_virus,1010,1221,3.455,3.343,place8556,1029.6,1228.7,3.356
V3,VDD,power_virus,906,1123,,3.318,clkbuf_6_63_0_adc_clk_tap_out,902.2,1145.8,3.356
G1,VSS,power_virus,1243,1270,2.823,2.304,place7524,1206.7,1224.5,2.585
G2,VSS,power_virus,831,945,2.816,2.393,_25495_,870.8,907.4,2.585
G3,VSS,power_virus,959,968,2.808,2.322,clkbuf_leaf_43_adc_clk_tap_out,931.4,990.0,2.585
V1,VDD,workload,998,1108,2.981,2.613,u_core.u_filter_bank.g_filter\[1\].u_filter.difference_3\[15\]$_DFF_PN0_,996.5,1114.6,2.657
V2,VDD,workload,1010,1221,2.833,2.615,fanout9729,1019.5,1228.3,2.657
V3,VDD,workload,906,1123,2.839,2.657,clkbuf_6_63_0_adc_clk_tap_out,902.2,1145.8,2.657
G1,VSS,workload,1243,1270,,1.799,place7524,1206.7,1224.5,2.113
G2,VSS,workload,831,945,2.468,2.047,_25495_,870.8,907.4,2.113
G3,VSS,workload,959,968,2.405,1.937,clkbuf_leaf_43_adc_clk_tap_out,931.4,990.0,2.113

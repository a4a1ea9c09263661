name,net,workload,x_um,y_um,before_mv,after_mv,after_instance,after_x_um,after_y_um,rail_worst_mv
V1,VDD,power_virus,998,1108,3.588,3.368,u_core.u_ingest.sample_register\[12\]$_DFF_PN0_,988.9,1130.7,3.539
V2,VDD,power_virus,1010,1221,3.455,3.406,clkbuf_7_122__f_adc_clk_tap_out,1003.9,1229.0,3.539
V3,VDD,power_virus,906,1123,,3.379,clkbuf_leaf_100_adc_clk_tap_out,903.6,1129.7,3.539
G1,VSS,power_virus,1243,1270,2.823,2.379,u_core.u_peak_detector.g_filter\[2\].filter_peak\[7\]$_DFFE_PN0P_,1287.3,1292.5,2.573
G2,VSS,power_virus,831,945,2.816,2.487,clkbuf_7_103__f_adc_clk_tap_out,858.0,929.5,2.573
G3,VSS,power_virus,959,968,2.808,2.478,place9518,989.2,975.5,2.573
V1,VDD,workload,998,1108,2.981,2.680,_26071_,984.1,1129.9,2.800
V2,VDD,workload,1010,1221,2.833,2.679,clkbuf_7_122__f_adc_clk_tap_out,1003.9,1229.0,2.800
V3,VDD,workload,906,1123,2.839,2.703,clkbuf_leaf_100_adc_clk_tap_out,903.6,1129.7,2.800
G1,VSS,workload,1243,1270,,1.851,u_core.u_peak_detector.g_filter\[2\].filter_peak\[7\]$_DFFE_PN0P_,1287.3,1292.5,2.146
G2,VSS,workload,831,945,2.468,2.131,clkbuf_7_103__f_adc_clk_tap_out,858.0,929.5,2.146
G3,VSS,workload,959,968,2.405,2.060,clkbuf_leaf_125_adc_clk_tap_out,978.0,974.9,2.146

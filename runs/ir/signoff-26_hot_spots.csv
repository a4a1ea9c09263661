name,net,workload,x_um,y_um,before_mv,after_mv,after_instance,after_x_um,after_y_um,rail_worst_mv
V1,VDD,power_virus,998,1108,3.588,3.419,clkbuf_leaf_107_adc_clk_tap_out,979.9,1122.2,3.611
V2,VDD,power_virus,1010,1221,3.455,3.384,clkbuf_7_124__f_adc_clk_tap_out,987.1,1190.2,3.611
V3,VDD,power_virus,906,1123,,3.345,clkbuf_leaf_111_adc_clk_tap_out,904.6,1175.1,3.611
G1,VSS,power_virus,1243,1270,2.823,2.420,clkbuf_leaf_192_adc_clk_tap_out,1255.4,1308.3,2.940
G2,VSS,power_virus,831,945,2.816,2.364,clkbuf_leaf_38_adc_clk_tap_out,853.2,937.0,2.940
G3,VSS,power_virus,959,968,2.808,2.501,clkbuf_7_103__f_adc_clk_tap_out,956.4,937.8,2.940
V1,VDD,workload,998,1108,2.981,2.727,clkbuf_leaf_107_adc_clk_tap_out,979.9,1122.2,2.887
V2,VDD,workload,1010,1221,2.833,2.676,clkbuf_7_124__f_adc_clk_tap_out,987.1,1190.2,2.887
V3,VDD,workload,906,1123,2.839,2.672,clkbuf_leaf_111_adc_clk_tap_out,904.6,1175.1,2.887
G1,VSS,workload,1243,1270,,1.896,clkbuf_leaf_192_adc_clk_tap_out,1255.4,1308.3,2.526
G2,VSS,workload,831,945,2.468,2.006,clkbuf_leaf_38_adc_clk_tap_out,853.2,937.0,2.526
G3,VSS,workload,959,968,2.405,2.128,clkbuf_7_103__f_adc_clk_tap_out,956.4,937.8,2.526

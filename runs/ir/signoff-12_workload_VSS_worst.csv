net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,clkbuf_leaf_16_adc_clk_tap_out,VSS,Metal1,874.320,884.909,0.002075,2.075,0.1729,1.2
VSS,2,u_core.u_filter_bank.past\[219\]$_DFF_PN0_,VSS,Metal1,872.103,884.217,0.002075,2.075,0.1729,1.2
VSS,3,_21199_,VSS,Metal1,864.940,884.810,0.002075,2.075,0.1729,1.2
VSS,4,clkbuf_leaf_15_adc_clk_tap_out,VSS,Metal1,850.800,884.909,0.002071,2.071,0.1726,1.2
VSS,5,fanout9662,VSS,Metal1,860.605,884.732,0.002071,2.071,0.1726,1.2
VSS,6,u_core.u_filter_bank.past\[338\]$_DFF_PN0_,VSS,Metal1,854.343,884.217,0.002071,2.071,0.1726,1.2
VSS,7,_21201_,VSS,Metal1,862.613,884.850,0.002071,2.071,0.1726,1.2
VSS,8,clkbuf_7_115__f_adc_clk_tap_out,VSS,Metal1,978.000,975.629,0.002048,2.048,0.1707,1.2
VSS,9,_23774_,VSS,Metal1,977.909,974.968,0.002048,2.048,0.1707,1.2
VSS,10,_23773_,VSS,Metal1,975.340,974.950,0.002048,2.048,0.1707,1.2
VSS,11,_23734_,VSS,Metal1,981.155,975.085,0.002048,2.048,0.1707,1.2
VSS,12,_25080_,VSS,Metal1,970.709,974.968,0.002047,2.047,0.1706,1.2
VSS,13,_25686_,VSS,Metal1,968.211,975.420,0.002046,2.046,0.1705,1.2
VSS,14,clkbuf_7_114__f_adc_clk_tap_out,VSS,Metal1,954.960,1020.989,0.002045,2.045,0.1704,1.2
VSS,15,clkbuf_leaf_127_adc_clk_tap_out,VSS,Metal1,938.160,1020.989,0.002045,2.045,0.1704,1.2
VSS,16,u_core.u_filter_bank.g_filter\[2\].u_filter.running_sum\[6\]$_DFF_PN0_,VSS,Metal1,950.823,1020.297,0.002045,2.045,0.1704,1.2
VSS,17,u_core.u_filter_bank.g_filter\[2\].u_filter.prefix_3\[10\]$_DFF_PN0_,VSS,Metal1,958.983,974.937,0.002045,2.045,0.1704,1.2
VSS,18,_25688_,VSS,Metal1,965.985,975.503,0.002045,2.045,0.1704,1.2
VSS,19,_25680_,VSS,Metal1,957.373,975.550,0.002045,2.045,0.1704,1.2
VSS,20,_25674_,VSS,Metal1,953.025,975.503,0.002045,2.045,0.1704,1.2

net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,ANTENNA_180,VDD,Metal1,1402.800,1304.100,1.196389,3.611,0.3009,1.2
VDD,2,hold11218,VDD,Metal1,1401.316,1303.784,1.196389,3.611,0.3009,1.2
VDD,3,clkbuf_leaf_201_adc_clk_tap_out,VDD,Metal1,1392.240,1304.607,1.196389,3.611,0.3009,1.2
VDD,4,u_core.u_peak_detector.best_valid$_DFFE_PN0P_,VDD,Metal1,1390.612,1303.608,1.196389,3.611,0.3009,1.2
VDD,5,place9289,VDD,Metal1,1380.071,1303.822,1.196405,3.595,0.2996,1.2
VDD,6,_40347_,VDD,Metal1,1378.190,1304.431,1.196412,3.588,0.2990,1.2
VDD,7,_40346_,VDD,Metal1,1376.640,1304.593,1.196418,3.582,0.2985,1.2
VDD,8,_40345_,VDD,Metal1,1376.270,1303.768,1.196418,3.582,0.2985,1.2
VDD,9,clkbuf_6_63_0_adc_clk_tap_out,VDD,Metal1,911.760,1259.247,1.196494,3.506,0.2922,1.2
VDD,10,_24640_,VDD,Metal1,915.360,1258.246,1.196494,3.506,0.2922,1.2
VDD,11,_24608_,VDD,Metal1,919.097,1258.575,1.196494,3.506,0.2922,1.2
VDD,12,_24607_,VDD,Metal1,916.910,1258.408,1.196494,3.506,0.2922,1.2
VDD,13,_24605_,VDD,Metal1,912.590,1258.408,1.196494,3.506,0.2922,1.2
VDD,14,u_core.u_filter_bank.g_filter\[1\].u_filter.running_sum\[10\]$_DFF_PN0_,VDD,Metal1,903.412,1258.248,1.196495,3.505,0.2921,1.2
VDD,15,_24641_,VDD,Metal1,922.043,1259.139,1.196497,3.503,0.2919,1.2
VDD,16,_24384_,VDD,Metal1,923.483,1258.340,1.196497,3.503,0.2919,1.2
VDD,17,_24843_,VDD,Metal1,893.243,1258.340,1.196502,3.498,0.2915,1.2
VDD,18,place7926,VDD,Metal1,939.330,1258.572,1.196504,3.496,0.2913,1.2
VDD,19,u_core.u_filter_bank.g_filter\[1\].u_filter.sum_1\[10\]$_DFF_PN0_,VDD,Metal1,934.612,1259.231,1.196504,3.496,0.2913,1.2
VDD,20,clkbuf_7_112__f_adc_clk_tap_out,VDD,Metal1,1034.640,949.287,1.196515,3.485,0.2904,1.2

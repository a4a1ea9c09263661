net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,ANTENNA_57,VSS,Metal1,1363.920,1360.800,0.002585,2.585,0.2154,1.2
VSS,2,ANTENNA_56,VSS,Metal1,1366.320,1360.800,0.002585,2.585,0.2154,1.2
VSS,3,clkbuf_7_20__f_adc_clk_tap_out,VSS,Metal1,1360.080,1360.410,0.002585,2.585,0.2154,1.2
VSS,4,_38327_,VSS,Metal1,1369.185,1360.536,0.002578,2.578,0.2148,1.2
VSS,5,place7170,VSS,Metal1,1377.565,1361.012,0.002574,2.574,0.2145,1.2
VSS,6,u_core.u_peak_detector.g_filter\[4\].filter_edge\[10\]$_DFFE_PN1P_,VSS,Metal1,1378.503,1360.497,0.002574,2.574,0.2145,1.2
VSS,7,clkbuf_4_2_0_adc_clk_tap_out,VSS,Metal1,1386.960,1361.189,0.002573,2.573,0.2144,1.2
VSS,8,place6970,VSS,Metal1,1390.525,1360.587,0.002573,2.573,0.2144,1.2
VSS,9,_39326_,VSS,Metal1,1392.515,1360.645,0.002573,2.573,0.2144,1.2
VSS,10,_27682_,VSS,Metal1,1388.693,1360.470,0.002573,2.573,0.2144,1.2
VSS,11,place9108,VSS,Metal1,1350.685,1360.587,0.002561,2.561,0.2134,1.2
VSS,12,_27683_,VSS,Metal1,1395.133,1360.490,0.002555,2.555,0.2129,1.2
VSS,13,_30863_,VSS,Metal1,1348.910,1360.552,0.002549,2.549,0.2124,1.2
VSS,14,_38289_,VSS,Metal1,1348.355,1360.955,0.002546,2.546,0.2122,1.2
VSS,15,clkbuf_7_114__f_adc_clk_tap_out,VSS,Metal1,957.360,1088.250,0.002494,2.494,0.2078,1.2
VSS,16,u_core.u_filter_bank.g_filter\[1\].u_filter.difference_1\[15\]$_DFF_PN0_,VSS,Metal1,967.143,1088.942,0.002494,2.494,0.2078,1.2
VSS,17,_23289_,VSS,Metal1,954.800,1088.973,0.002494,2.494,0.2078,1.2
VSS,18,_23286_,VSS,Metal1,957.825,1088.903,0.002494,2.494,0.2078,1.2
VSS,19,clkbuf_leaf_127_adc_clk_tap_out,VSS,Metal1,984.240,1089.029,0.002493,2.493,0.2077,1.2
VSS,20,u_core.u_filter_bank.g_filter\[3\].u_filter.prefix_0\[6\]$_DFF_PN0_,VSS,Metal1,973.863,1088.337,0.002493,2.493,0.2077,1.2

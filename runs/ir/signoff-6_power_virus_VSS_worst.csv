net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,ANTENNA_57,VSS,Metal1,1363.920,1360.800,0.002584,2.584,0.2153,1.2
VSS,2,ANTENNA_56,VSS,Metal1,1366.320,1360.800,0.002584,2.584,0.2153,1.2
VSS,3,clkbuf_7_20__f_adc_clk_tap_out,VSS,Metal1,1360.080,1360.410,0.002584,2.584,0.2153,1.2
VSS,4,_38327_,VSS,Metal1,1369.185,1360.536,0.002577,2.577,0.2147,1.2
VSS,5,place7170,VSS,Metal1,1377.565,1361.012,0.002573,2.573,0.2144,1.2
VSS,6,u_core.u_peak_detector.g_filter\[4\].filter_edge\[10\]$_DFFE_PN1P_,VSS,Metal1,1378.503,1360.497,0.002573,2.573,0.2144,1.2
VSS,7,clkbuf_4_2_0_adc_clk_tap_out,VSS,Metal1,1386.960,1361.189,0.002572,2.572,0.2143,1.2
VSS,8,place6970,VSS,Metal1,1390.525,1360.587,0.002572,2.572,0.2143,1.2
VSS,9,_39326_,VSS,Metal1,1392.515,1360.645,0.002572,2.572,0.2143,1.2
VSS,10,_27682_,VSS,Metal1,1388.693,1360.470,0.002572,2.572,0.2143,1.2
VSS,11,place9108,VSS,Metal1,1350.685,1360.587,0.002560,2.560,0.2133,1.2
VSS,12,_27683_,VSS,Metal1,1395.133,1360.490,0.002554,2.554,0.2128,1.2
VSS,13,_30863_,VSS,Metal1,1348.910,1360.552,0.002548,2.548,0.2123,1.2
VSS,14,_38289_,VSS,Metal1,1348.355,1360.955,0.002545,2.545,0.2121,1.2
VSS,15,clkbuf_7_114__f_adc_clk_tap_out,VSS,Metal1,957.360,1088.250,0.002493,2.493,0.2077,1.2
VSS,16,clkbuf_leaf_127_adc_clk_tap_out,VSS,Metal1,984.240,1089.029,0.002493,2.493,0.2077,1.2
VSS,17,u_core.u_filter_bank.g_filter\[3\].u_filter.prefix_0\[6\]$_DFF_PN0_,VSS,Metal1,973.863,1088.337,0.002493,2.493,0.2077,1.2
VSS,18,u_core.u_filter_bank.g_filter\[1\].u_filter.difference_1\[15\]$_DFF_PN0_,VSS,Metal1,967.143,1088.942,0.002493,2.493,0.2077,1.2
VSS,19,_25464_,VSS,Metal1,989.429,1088.368,0.002493,2.493,0.2077,1.2
VSS,20,_25463_,VSS,Metal1,984.460,1088.350,0.002493,2.493,0.2077,1.2

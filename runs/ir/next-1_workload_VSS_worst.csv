net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,clkbuf_7_53__f_adc_clk_tap_out,VSS,Metal1,1399.920,1633.349,0.002551,2.551,0.2126,1.2
VSS,2,_37204_,VSS,Metal1,1396.573,1632.650,0.002551,2.551,0.2126,1.2
VSS,3,_36920_,VSS,Metal1,1394.173,1632.650,0.002550,2.550,0.2125,1.2
VSS,4,clkload332,VSS,Metal1,1399.157,1118.577,0.002542,2.542,0.2118,1.2
VSS,5,clkbuf_leaf_567_adc_clk_tap_out,VSS,Metal1,1399.920,1119.269,0.002542,2.542,0.2118,1.2
VSS,6,place7275,VSS,Metal1,1392.656,1119.185,0.002535,2.535,0.2113,1.2
VSS,7,_38082_,VSS,Metal1,1391.630,1118.632,0.002533,2.533,0.2111,1.2
VSS,8,_38983_,VSS,Metal1,1389.825,1118.616,0.002522,2.522,0.2102,1.2
VSS,9,_38984_,VSS,Metal1,1389.155,1119.035,0.002519,2.519,0.2099,1.2
VSS,10,_38090_,VSS,Metal1,1388.270,1118.632,0.002516,2.516,0.2097,1.2
VSS,11,hold11111,VSS,Metal1,1403.718,1156.472,0.002506,2.506,0.2088,1.2
VSS,12,hold10834,VSS,Metal1,1385.958,1119.087,0.002506,2.506,0.2088,1.2
VSS,13,clkbuf_leaf_566_adc_clk_tap_out,VSS,Metal1,1390.800,1156.290,0.002506,2.506,0.2088,1.2
VSS,14,u_core.u_peak_detector.best_margin\[5\]$_DFFE_PN0P_,VSS,Metal1,1397.223,1156.982,0.002506,2.506,0.2088,1.2
VSS,15,_38995_,VSS,Metal1,1387.715,1156.835,0.002506,2.506,0.2088,1.2
VSS,16,_38994_,VSS,Metal1,1385.505,1156.943,0.002506,2.506,0.2088,1.2
VSS,17,_38092_,VSS,Metal1,1385.930,1118.626,0.002506,2.506,0.2088,1.2
VSS,18,place7991,VSS,Metal1,1391.696,1633.265,0.002505,2.505,0.2087,1.2
VSS,19,_36996_,VSS,Metal1,1391.293,1632.650,0.002505,2.505,0.2087,1.2
VSS,20,clkload331,VSS,Metal1,1380.590,1156.927,0.002473,2.473,0.2061,1.2

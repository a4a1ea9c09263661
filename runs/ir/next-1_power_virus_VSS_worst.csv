net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,hold11111,VSS,Metal1,1403.718,1156.472,0.003099,3.099,0.2583,1.2
VSS,2,clkbuf_leaf_566_adc_clk_tap_out,VSS,Metal1,1390.800,1156.290,0.003099,3.099,0.2583,1.2
VSS,3,u_core.u_peak_detector.best_margin\[5\]$_DFFE_PN0P_,VSS,Metal1,1397.223,1156.982,0.003099,3.099,0.2583,1.2
VSS,4,_38995_,VSS,Metal1,1387.715,1156.835,0.003099,3.099,0.2583,1.2
VSS,5,_38994_,VSS,Metal1,1385.505,1156.943,0.003099,3.099,0.2583,1.2
VSS,6,clkload332,VSS,Metal1,1399.157,1118.577,0.003085,3.085,0.2571,1.2
VSS,7,clkbuf_leaf_567_adc_clk_tap_out,VSS,Metal1,1399.920,1119.269,0.003085,3.085,0.2571,1.2
VSS,8,place7275,VSS,Metal1,1392.656,1119.185,0.003079,3.079,0.2566,1.2
VSS,9,clkload338,VSS,Metal1,1402.997,1322.697,0.003077,3.077,0.2564,1.2
VSS,10,clkbuf_leaf_180_adc_clk_tap_out,VSS,Metal1,1399.920,1323.389,0.003077,3.077,0.2564,1.2
VSS,11,_38082_,VSS,Metal1,1391.630,1118.632,0.003076,3.076,0.2563,1.2
VSS,12,clkload331,VSS,Metal1,1380.590,1156.927,0.003065,3.065,0.2554,1.2
VSS,13,_38983_,VSS,Metal1,1389.825,1118.616,0.003065,3.065,0.2554,1.2
VSS,14,_38124_,VSS,Metal1,1381.920,1156.386,0.003065,3.065,0.2554,1.2
VSS,15,_38106_,VSS,Metal1,1382.880,1156.973,0.003065,3.065,0.2554,1.2
VSS,16,_38101_,VSS,Metal1,1383.950,1156.432,0.003065,3.065,0.2554,1.2
VSS,17,_38984_,VSS,Metal1,1389.155,1119.035,0.003063,3.063,0.2553,1.2
VSS,18,_38123_,VSS,Metal1,1379.630,1156.432,0.003061,3.061,0.2551,1.2
VSS,19,_38090_,VSS,Metal1,1388.270,1118.632,0.003059,3.059,0.2549,1.2
VSS,20,_38125_,VSS,Metal1,1378.595,1156.835,0.003056,3.056,0.2547,1.2

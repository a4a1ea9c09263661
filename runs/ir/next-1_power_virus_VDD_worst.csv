net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkload30,VDD,Metal1,1394.160,1243.112,1.196493,3.507,0.2922,1.2
VDD,2,clkbuf_7_79__f_adc_clk_tap_out,VDD,Metal1,1394.160,1244.127,1.196493,3.507,0.2922,1.2
VDD,3,_39249_,VDD,Metal1,1386.612,1243.281,1.196512,3.488,0.2907,1.2
VDD,4,_39248_,VDD,Metal1,1386.870,1243.871,1.196512,3.488,0.2907,1.2
VDD,5,clkload4,VDD,Metal1,1115.760,1425.567,1.196566,3.434,0.2862,1.2
VDD,6,clkbuf_7_13__f_adc_clk_tap_out,VDD,Metal1,1115.760,1424.552,1.196566,3.434,0.2862,1.2
VDD,7,clkbuf_leaf_567_adc_clk_tap_out,VDD,Metal1,1399.920,1122.152,1.196567,3.433,0.2861,1.2
VDD,8,place7275,VDD,Metal1,1392.551,1122.382,1.196567,3.433,0.2861,1.2
VDD,9,u_core.u_peak_detector.best_margin\[10\]$_DFFE_PN0P_,VDD,Metal1,1396.372,1123.151,1.196567,3.433,0.2861,1.2
VDD,10,_38984_,VDD,Metal1,1389.263,1122.303,1.196567,3.433,0.2861,1.2
VDD,11,u_core.u_filter_bank.side_3\[10\]$_DFF_PN0_,VDD,Metal1,1129.972,1424.568,1.196576,3.424,0.2853,1.2
VDD,12,u_core.u_filter_bank.side_2\[28\]$_DFF_PN0_,VDD,Metal1,1134.292,1425.551,1.196576,3.424,0.2853,1.2
VDD,13,_40266_,VDD,Metal1,1142.063,1424.703,1.196577,3.423,0.2852,1.2
VDD,14,hold10834,VDD,Metal1,1385.956,1122.344,1.196579,3.421,0.2851,1.2
VDD,15,_38083_,VDD,Metal1,1385.761,1123.080,1.196579,3.421,0.2851,1.2
VDD,16,clkbuf_leaf_216_adc_clk_tap_out,VDD,Metal1,1099.920,1424.552,1.196582,3.418,0.2848,1.2
VDD,17,u_core.u_filter_bank.side_1\[28\]$_DFF_PN0_,VDD,Metal1,1098.772,1425.551,1.196582,3.418,0.2848,1.2
VDD,18,_38091_,VDD,Metal1,1383.210,1122.940,1.196587,3.413,0.2844,1.2
VDD,19,_38126_,VDD,Metal1,1382.401,1122.240,1.196589,3.411,0.2843,1.2
VDD,20,clkload438,VDD,Metal1,1086.701,1152.476,1.196596,3.404,0.2837,1.2

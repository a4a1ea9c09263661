net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_7_111__f_adc_clk_tap_out,VDD,Metal1,890.640,1213.887,1.197200,2.800,0.2333,1.2
VDD,2,fanout9886,VDD,Metal1,888.930,1213.212,1.197200,2.800,0.2333,1.2
VDD,3,_28150_,VDD,Metal1,894.481,1213.046,1.197200,2.800,0.2333,1.2
VDD,4,_22753_,VDD,Metal1,897.977,1213.215,1.197200,2.800,0.2333,1.2
VDD,5,clkbuf_7_127__f_adc_clk_tap_out,VDD,Metal1,1102.800,1160.967,1.197231,2.769,0.2308,1.2
VDD,6,clkbuf_leaf_149_adc_clk_tap_out,VDD,Metal1,1086.000,1160.967,1.197231,2.769,0.2308,1.2
VDD,7,u_core.u_threshold_servo.g_filter\[3\].taken_threshold\[6\]$_DFFE_PN0P_,VDD,Metal1,1091.092,1159.968,1.197231,2.769,0.2308,1.2
VDD,8,_36074_,VDD,Metal1,1107.371,1160.083,1.197231,2.769,0.2308,1.2
VDD,9,_36068_,VDD,Metal1,1102.091,1160.083,1.197231,2.769,0.2308,1.2
VDD,10,fanout10029,VDD,Metal1,1079.970,1160.292,1.197234,2.766,0.2305,1.2
VDD,11,_22709_,VDD,Metal1,877.550,1213.048,1.197239,2.761,0.2301,1.2
VDD,12,_25398_,VDD,Metal1,908.881,1213.046,1.197241,2.759,0.2299,1.2
VDD,13,_22202_,VDD,Metal1,909.385,1213.715,1.197241,2.759,0.2299,1.2
VDD,14,_22201_,VDD,Metal1,907.790,1213.711,1.197241,2.759,0.2299,1.2
VDD,15,_22203_,VDD,Metal1,911.520,1213.873,1.197245,2.755,0.2296,1.2
VDD,16,_22200_,VDD,Metal1,911.630,1213.048,1.197245,2.755,0.2296,1.2
VDD,17,place7778,VDD,Metal1,1114.050,1160.292,1.197249,2.751,0.2292,1.2
VDD,18,_21964_,VDD,Metal1,913.550,1213.048,1.197250,2.750,0.2292,1.2
VDD,19,clkbuf_leaf_607_adc_clk_tap_out,VDD,Metal1,1324.560,1183.647,1.197268,2.732,0.2277,1.2
VDD,20,_39484_,VDD,Metal1,1321.920,1182.646,1.197268,2.732,0.2277,1.2

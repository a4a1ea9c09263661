net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,adc_clk_tap,VDD,Metal1,1191.600,1221.447,1.197223,2.777,0.2314,1.2
VDD,2,_36719_,VDD,Metal1,1188.011,1220.563,1.197223,2.777,0.2314,1.2
VDD,3,clkbuf_3_0_0_adc_clk_tap_out,VDD,Metal1,1212.720,1221.447,1.197224,2.776,0.2313,1.2
VDD,4,place7319,VDD,Metal1,1209.570,1220.772,1.197224,2.776,0.2313,1.2
VDD,5,u_core.u_threshold_servo.g_filter\[2\].taken_threshold\[11\]$_DFFE_PN0P_,VDD,Metal1,1200.052,1220.448,1.197224,2.776,0.2313,1.2
VDD,6,u_core.u_threshold_servo.g_filter\[2\].next_threshold\[15\]$_DFFE_PN0P_,VDD,Metal1,1219.252,1220.448,1.197224,2.776,0.2313,1.2
VDD,7,_36596_,VDD,Metal1,1222.595,1221.382,1.197224,2.776,0.2313,1.2
VDD,8,_35570_,VDD,Metal1,1201.441,1221.360,1.197224,2.776,0.2313,1.2
VDD,9,_36610_,VDD,Metal1,1183.715,1220.497,1.197228,2.772,0.2310,1.2
VDD,10,_36609_,VDD,Metal1,1180.801,1220.520,1.197230,2.770,0.2308,1.2
VDD,11,_35577_,VDD,Metal1,1181.761,1221.360,1.197230,2.770,0.2308,1.2
VDD,12,u_core.u_filter_bank.past\[56\]$_DFF_PN0_,VDD,Metal1,898.132,1130.711,1.197286,2.714,0.2262,1.2
VDD,13,_21364_,VDD,Metal1,893.041,1129.886,1.197286,2.714,0.2262,1.2
VDD,14,_27859_,VDD,Metal1,907.310,1130.551,1.197288,2.712,0.2260,1.2
VDD,15,_27878_,VDD,Metal1,908.905,1130.555,1.197289,2.711,0.2259,1.2
VDD,16,_23966_,VDD,Metal1,887.663,1130.576,1.197289,2.711,0.2259,1.2
VDD,17,_23950_,VDD,Metal1,887.785,1129.885,1.197289,2.711,0.2259,1.2
VDD,18,_27860_,VDD,Metal1,911.183,1130.576,1.197291,2.709,0.2257,1.2
VDD,19,clkbuf_7_127__f_adc_clk_tap_out,VDD,Metal1,945.360,1266.807,1.197293,2.707,0.2256,1.2
VDD,20,u_core.u_filter_bank.g_filter\[0\].u_filter.prefix_3\[15\]$_DFF_PN0_,VDD,Metal1,942.772,1265.808,1.197293,2.707,0.2256,1.2

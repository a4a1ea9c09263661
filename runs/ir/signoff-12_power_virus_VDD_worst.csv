net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_3_0_0_adc_clk_tap_out,VDD,Metal1,1212.720,1221.447,1.196436,3.564,0.2970,1.2
VDD,2,adc_clk_tap,VDD,Metal1,1191.600,1221.447,1.196436,3.564,0.2970,1.2
VDD,3,place7319,VDD,Metal1,1209.570,1220.772,1.196436,3.564,0.2970,1.2
VDD,4,u_core.u_threshold_servo.g_filter\[2\].taken_threshold\[11\]$_DFFE_PN0P_,VDD,Metal1,1200.052,1220.448,1.196436,3.564,0.2970,1.2
VDD,5,u_core.u_threshold_servo.g_filter\[2\].next_threshold\[15\]$_DFFE_PN0P_,VDD,Metal1,1219.252,1220.448,1.196436,3.564,0.2970,1.2
VDD,6,_36719_,VDD,Metal1,1188.011,1220.563,1.196436,3.564,0.2970,1.2
VDD,7,_36596_,VDD,Metal1,1222.595,1221.382,1.196436,3.564,0.2970,1.2
VDD,8,_35570_,VDD,Metal1,1201.441,1221.360,1.196436,3.564,0.2970,1.2
VDD,9,_36610_,VDD,Metal1,1183.715,1220.497,1.196441,3.559,0.2966,1.2
VDD,10,_36609_,VDD,Metal1,1180.801,1220.520,1.196444,3.556,0.2963,1.2
VDD,11,_35577_,VDD,Metal1,1181.761,1221.360,1.196444,3.556,0.2963,1.2
VDD,12,clkbuf_leaf_607_adc_clk_tap_out,VDD,Metal1,1399.920,1190.192,1.196497,3.503,0.2919,1.2
VDD,13,_38313_,VDD,Metal1,1398.241,1191.120,1.196497,3.503,0.2919,1.2
VDD,14,_38312_,VDD,Metal1,1395.625,1191.035,1.196497,3.503,0.2919,1.2
VDD,15,_38315_,VDD,Metal1,1389.972,1190.361,1.196517,3.483,0.2902,1.2
VDD,16,place8639,VDD,Metal1,1236.450,1220.772,1.196553,3.447,0.2872,1.2
VDD,17,clkbuf_7_127__f_adc_clk_tap_out,VDD,Metal1,945.360,1266.807,1.196578,3.422,0.2852,1.2
VDD,18,u_core.u_filter_bank.g_filter\[0\].u_filter.prefix_3\[15\]$_DFF_PN0_,VDD,Metal1,942.772,1265.808,1.196578,3.422,0.2852,1.2
VDD,19,clkbuf_leaf_165_adc_clk_tap_out,VDD,Metal1,982.320,1266.807,1.196579,3.421,0.2851,1.2
VDD,20,_24997_,VDD,Metal1,935.003,1266.699,1.196579,3.421,0.2851,1.2

net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_leaf_593_adc_clk_tap_out,VDD,Metal1,1399.440,1221.447,1.197169,2.831,0.2359,1.2
VDD,2,u_core.u_peak_detector.g_filter\[4\].filter_peak\[0\]$_DFFE_PN0P_,VDD,Metal1,1389.652,1220.448,1.197169,2.831,0.2359,1.2
VDD,3,_40076_,VDD,Metal1,1389.743,1221.296,1.197169,2.831,0.2359,1.2
VDD,4,_40075_,VDD,Metal1,1399.200,1220.446,1.197169,2.831,0.2359,1.2
VDD,5,_22195_,VDD,Metal1,1382.030,1221.271,1.197171,2.829,0.2357,1.2
VDD,6,place9264,VDD,Metal1,1379.490,1221.107,1.197181,2.819,0.2349,1.2
VDD,7,_40096_,VDD,Metal1,1379.183,1220.583,1.197181,2.819,0.2349,1.2
VDD,8,_40026_,VDD,Metal1,1376.641,1221.360,1.197183,2.817,0.2347,1.2
VDD,9,place9268,VDD,Metal1,1376.231,1220.662,1.197184,2.816,0.2347,1.2
VDD,10,_40023_,VDD,Metal1,1373.870,1220.608,1.197252,2.748,0.2290,1.2
VDD,11,clkbuf_leaf_160_adc_clk_tap_out,VDD,Metal1,1033.680,1235.552,1.197257,2.743,0.2286,1.2
VDD,12,place8781,VDD,Metal1,1023.330,1235.892,1.197257,2.743,0.2286,1.2
VDD,13,_28896_,VDD,Metal1,1026.863,1236.416,1.197257,2.743,0.2286,1.2
VDD,14,_28895_,VDD,Metal1,1030.081,1236.480,1.197257,2.743,0.2286,1.2
VDD,15,_28856_,VDD,Metal1,1036.320,1236.553,1.197257,2.743,0.2286,1.2
VDD,16,_28855_,VDD,Metal1,1033.921,1236.480,1.197257,2.743,0.2286,1.2
VDD,17,u_core.u_filter_bank.g_filter\[1\].u_filter.sum_2\[12\]$_DFF_PN0_,VDD,Metal1,1013.812,1235.568,1.197258,2.742,0.2285,1.2
VDD,18,_28875_,VDD,Metal1,1022.198,1236.459,1.197258,2.742,0.2285,1.2
VDD,19,_28874_,VDD,Metal1,1019.305,1236.395,1.197258,2.742,0.2285,1.2
VDD,20,clkbuf_leaf_161_adc_clk_tap_out,VDD,Metal1,997.200,1235.552,1.197259,2.741,0.2284,1.2

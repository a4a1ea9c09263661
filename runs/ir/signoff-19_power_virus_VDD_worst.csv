net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_leaf_593_adc_clk_tap_out,VDD,Metal1,1399.440,1221.447,1.196308,3.692,0.3077,1.2
VDD,2,u_core.u_peak_detector.g_filter\[4\].filter_peak\[0\]$_DFFE_PN0P_,VDD,Metal1,1389.652,1220.448,1.196308,3.692,0.3077,1.2
VDD,3,_40076_,VDD,Metal1,1389.743,1221.296,1.196308,3.692,0.3077,1.2
VDD,4,_40075_,VDD,Metal1,1399.200,1220.446,1.196308,3.692,0.3077,1.2
VDD,5,_22195_,VDD,Metal1,1382.030,1221.271,1.196311,3.689,0.3074,1.2
VDD,6,place9264,VDD,Metal1,1379.490,1221.107,1.196321,3.679,0.3066,1.2
VDD,7,_40096_,VDD,Metal1,1379.183,1220.583,1.196321,3.679,0.3066,1.2
VDD,8,place9268,VDD,Metal1,1376.231,1220.662,1.196324,3.676,0.3063,1.2
VDD,9,_40026_,VDD,Metal1,1376.641,1221.360,1.196324,3.676,0.3063,1.2
VDD,10,_40023_,VDD,Metal1,1373.870,1220.608,1.196397,3.603,0.3003,1.2
VDD,11,place9266,VDD,Metal1,1373.250,1221.107,1.196404,3.596,0.2997,1.2
VDD,12,clkbuf_leaf_160_adc_clk_tap_out,VDD,Metal1,1033.680,1235.552,1.196549,3.451,0.2876,1.2
VDD,13,_28896_,VDD,Metal1,1026.863,1236.416,1.196549,3.451,0.2876,1.2
VDD,14,_28895_,VDD,Metal1,1030.081,1236.480,1.196549,3.451,0.2876,1.2
VDD,15,_28856_,VDD,Metal1,1036.320,1236.553,1.196549,3.451,0.2876,1.2
VDD,16,_28855_,VDD,Metal1,1033.921,1236.480,1.196549,3.451,0.2876,1.2
VDD,17,place8781,VDD,Metal1,1023.330,1235.892,1.196551,3.449,0.2874,1.2
VDD,18,u_core.u_filter_bank.g_filter\[1\].u_filter.sum_2\[12\]$_DFF_PN0_,VDD,Metal1,1013.812,1235.568,1.196551,3.449,0.2874,1.2
VDD,19,_28875_,VDD,Metal1,1022.198,1236.459,1.196551,3.449,0.2874,1.2
VDD,20,_28874_,VDD,Metal1,1019.305,1236.395,1.196551,3.449,0.2874,1.2

net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_7_109__f_adc_clk_tap_out,VDD,Metal1,997.680,1108.047,1.197019,2.981,0.2484,1.2
VDD,2,u_core.u_filter_bank.g_filter\[3\].u_filter.sum_0\[7\]$_DFF_PN0_,VDD,Metal1,999.892,1107.048,1.197019,2.981,0.2484,1.2
VDD,3,u_core.u_filter_bank.g_filter\[3\].u_filter.sum_2\[6\]$_DFF_PN0_,VDD,Metal1,1011.892,1108.031,1.197020,2.980,0.2483,1.2
VDD,4,clkload40,VDD,Metal1,985.680,1107.032,1.197021,2.979,0.2483,1.2
VDD,5,clkbuf_leaf_132_adc_clk_tap_out,VDD,Metal1,985.680,1108.047,1.197021,2.979,0.2483,1.2
VDD,6,_25395_,VDD,Metal1,978.720,1107.046,1.197029,2.971,0.2476,1.2
VDD,7,_28597_,VDD,Metal1,1023.470,1107.208,1.197048,2.952,0.2460,1.2
VDD,8,_28646_,VDD,Metal1,1028.641,1107.120,1.197079,2.921,0.2434,1.2
VDD,9,_41608_,VDD,Metal1,972.265,1107.875,1.197104,2.896,0.2413,1.2
VDD,10,place9142,VDD,Metal1,970.151,1107.262,1.197119,2.881,0.2401,1.2
VDD,11,_28644_,VDD,Metal1,1034.990,1107.871,1.197119,2.881,0.2401,1.2
VDD,12,_28749_,VDD,Metal1,1038.440,1107.825,1.197124,2.876,0.2397,1.2
VDD,13,_28696_,VDD,Metal1,1036.801,1107.120,1.197124,2.876,0.2397,1.2
VDD,14,_28808_,VDD,Metal1,1040.270,1107.871,1.197130,2.870,0.2392,1.2
VDD,15,_28697_,VDD,Metal1,1040.840,1107.254,1.197130,2.870,0.2392,1.2
VDD,16,clkload38,VDD,Metal1,906.480,1122.152,1.197161,2.839,0.2366,1.2
VDD,17,clkbuf_7_103__f_adc_clk_tap_out,VDD,Metal1,906.480,1123.167,1.197161,2.839,0.2366,1.2
VDD,18,_24289_,VDD,Metal1,913.550,1122.328,1.197165,2.835,0.2362,1.2
VDD,19,fanout9695,VDD,Metal1,1017.090,1220.772,1.197167,2.833,0.2361,1.2
VDD,20,u_core.u_filter_bank.g_filter\[1\].u_filter.sum_1\[13\]$_DFF_PN0_,VDD,Metal1,1010.452,1221.431,1.197167,2.833,0.2361,1.2

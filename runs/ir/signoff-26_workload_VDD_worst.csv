net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_7_112__f_adc_clk_tap_out,VDD,Metal1,1034.640,949.287,1.197113,2.887,0.2406,1.2
VDD,2,u_core.u_filter_bank.g_filter\[2\].u_filter.prefix_3\[11\]$_DFF_PN0_,VDD,Metal1,1041.172,948.288,1.197113,2.887,0.2406,1.2
VDD,3,_26161_,VDD,Metal1,1045.403,949.179,1.197113,2.887,0.2406,1.2
VDD,4,_26160_,VDD,Metal1,1048.320,949.273,1.197113,2.887,0.2406,1.2
VDD,5,_26134_,VDD,Metal1,1030.825,948.445,1.197113,2.887,0.2406,1.2
VDD,6,_24030_,VDD,Metal1,1028.303,948.423,1.197113,2.887,0.2406,1.2
VDD,7,_24046_,VDD,Metal1,1024.081,949.113,1.197115,2.885,0.2404,1.2
VDD,8,_24028_,VDD,Metal1,1024.763,948.380,1.197115,2.885,0.2404,1.2
VDD,9,fanout10054,VDD,Metal1,1021.890,948.612,1.197116,2.884,0.2403,1.2
VDD,10,u_core.u_filter_bank.g_filter\[2\].u_filter.prefix_0\[10\]$_DFF_PN0_,VDD,Metal1,1013.332,949.271,1.197118,2.882,0.2402,1.2
VDD,11,_23978_,VDD,Metal1,1020.110,948.448,1.197118,2.882,0.2402,1.2
VDD,12,clkbuf_3_7_0_adc_clk_tap_out,VDD,Metal1,996.720,949.287,1.197119,2.881,0.2401,1.2
VDD,13,u_core.u_filter_bank.g_filter\[2\].u_filter.prefix_1\[11\]$_DFF_PN0_,VDD,Metal1,1008.052,948.288,1.197119,2.881,0.2401,1.2
VDD,14,_27865_,VDD,Metal1,993.361,948.446,1.197119,2.881,0.2401,1.2
VDD,15,_23904_,VDD,Metal1,990.383,948.423,1.197120,2.880,0.2400,1.2
VDD,16,_27443_,VDD,Metal1,987.470,949.111,1.197133,2.867,0.2389,1.2
VDD,17,_27442_,VDD,Metal1,986.843,948.380,1.197133,2.867,0.2389,1.2
VDD,18,_23903_,VDD,Metal1,984.000,949.273,1.197141,2.859,0.2382,1.2
VDD,19,_23865_,VDD,Metal1,984.110,948.448,1.197141,2.859,0.2382,1.2
VDD,20,_27441_,VDD,Metal1,980.790,948.528,1.197151,2.849,0.2374,1.2

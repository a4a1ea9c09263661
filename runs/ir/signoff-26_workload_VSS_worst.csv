net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,clkbuf_7_112__f_adc_clk_tap_out,VSS,Metal1,1034.640,952.170,0.002526,2.526,0.2105,1.2
VSS,2,clkbuf_leaf_137_adc_clk_tap_out,VSS,Metal1,1031.760,952.949,0.002525,2.525,0.2104,1.2
VSS,3,_24928_,VSS,Metal1,1041.173,952.890,0.002525,2.525,0.2104,1.2
VSS,4,place8053,VSS,Metal1,1043.005,952.772,0.002523,2.523,0.2103,1.2
VSS,5,_26161_,VSS,Metal1,1045.109,952.288,0.002521,2.521,0.2101,1.2
VSS,6,_24948_,VSS,Metal1,1044.705,952.823,0.002521,2.521,0.2101,1.2
VSS,7,_26160_,VSS,Metal1,1048.065,952.296,0.002518,2.518,0.2098,1.2
VSS,8,_24952_,VSS,Metal1,1053.825,952.296,0.002505,2.505,0.2087,1.2
VSS,9,_24953_,VSS,Metal1,1055.630,952.312,0.002501,2.501,0.2084,1.2
VSS,10,_25124_,VSS,Metal1,1058.145,952.296,0.002497,2.497,0.2081,1.2
VSS,11,_25125_,VSS,Metal1,1062.389,952.288,0.002489,2.489,0.2074,1.2
VSS,12,clkbuf_7_113__f_adc_clk_tap_out,VSS,Metal1,1072.080,952.949,0.002481,2.481,0.2068,1.2
VSS,13,u_core.u_filter_bank.g_filter\[2\].u_filter.running_sum\[11\]$_DFF_PN0_,VSS,Metal1,1074.183,952.257,0.002481,2.481,0.2068,1.2
VSS,14,_25038_,VSS,Metal1,1081.185,952.823,0.002481,2.481,0.2068,1.2
VSS,15,_25082_,VSS,Metal1,1084.545,952.296,0.002454,2.454,0.2045,1.2
VSS,16,_27368_,VSS,Metal1,1086.465,952.823,0.002432,2.432,0.2027,1.2
VSS,17,_25096_,VSS,Metal1,1086.755,952.405,0.002432,2.432,0.2027,1.2
VSS,18,_27382_,VSS,Metal1,1089.155,952.715,0.002409,2.409,0.2008,1.2
VSS,19,_27313_,VSS,Metal1,1088.865,952.296,0.002409,2.409,0.2008,1.2
VSS,20,_25035_,VSS,Metal1,1091.092,952.380,0.002386,2.386,0.1988,1.2

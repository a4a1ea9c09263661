net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_6_63_0_adc_clk_tap_out,VDD,Metal1,902.160,1145.847,1.197343,2.657,0.2214,1.2
VDD,2,clkbuf_leaf_118_adc_clk_tap_out,VDD,Metal1,918.960,1145.847,1.197343,2.657,0.2214,1.2
VDD,3,clkbuf_leaf_117_adc_clk_tap_out,VDD,Metal1,894.960,1144.832,1.197343,2.657,0.2214,1.2
VDD,4,fanout9690,VDD,Metal1,921.090,1145.172,1.197343,2.657,0.2214,1.2
VDD,5,u_core.u_filter_bank.g_filter\[0\].u_filter.difference_1\[12\]$_DFF_PN0_,VDD,Metal1,911.572,1144.848,1.197343,2.657,0.2214,1.2
VDD,6,_24329_,VDD,Metal1,890.641,1145.673,1.197343,2.657,0.2214,1.2
VDD,7,_24328_,VDD,Metal1,888.000,1145.833,1.197350,2.650,0.2208,1.2
VDD,8,_23636_,VDD,Metal1,926.550,1145.088,1.197355,2.645,0.2204,1.2
VDD,9,clkbuf_4_15_0_adc_clk_tap_out,VDD,Metal1,889.200,1115.607,1.197366,2.634,0.2195,1.2
VDD,10,u_core.u_filter_bank.g_filter\[0\].u_filter.difference_1\[11\]$_DFF_PN0_,VDD,Metal1,901.012,1114.608,1.197366,2.634,0.2195,1.2
VDD,11,_41617_,VDD,Metal1,908.303,1115.456,1.197366,2.634,0.2195,1.2
VDD,12,_41616_,VDD,Metal1,904.320,1115.593,1.197366,2.634,0.2195,1.2
VDD,13,_41615_,VDD,Metal1,883.577,1114.935,1.197366,2.634,0.2195,1.2
VDD,14,_41614_,VDD,Metal1,887.305,1114.765,1.197366,2.634,0.2195,1.2
VDD,15,_41613_,VDD,Metal1,885.600,1114.606,1.197366,2.634,0.2195,1.2
VDD,16,_41610_,VDD,Metal1,906.025,1115.435,1.197366,2.634,0.2195,1.2
VDD,17,_21252_,VDD,Metal1,900.960,1115.593,1.197366,2.634,0.2195,1.2
VDD,18,_21235_,VDD,Metal1,898.825,1115.435,1.197366,2.634,0.2195,1.2
VDD,19,_24315_,VDD,Metal1,885.173,1144.973,1.197368,2.632,0.2193,1.2
VDD,20,_23628_,VDD,Metal1,929.177,1145.175,1.197373,2.627,0.2189,1.2

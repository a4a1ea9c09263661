net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_6_53_0_adc_clk_tap_out,VDD,Metal1,934.320,1159.952,1.197201,2.799,0.2332,1.2
VDD,2,clkbuf_leaf_124_adc_clk_tap_out,VDD,Metal1,905.040,1160.967,1.197201,2.799,0.2332,1.2
VDD,3,place7451,VDD,Metal1,919.170,1160.292,1.197201,2.799,0.2332,1.2
VDD,4,u_core.u_filter_bank.g_filter\[0\].u_filter.difference_3\[14\]$_DFF_PN0_,VDD,Metal1,923.572,1160.951,1.197201,2.799,0.2332,1.2
VDD,5,u_core.u_filter_bank.g_filter\[0\].u_filter.difference_1\[13\]$_DFF_PN0_,VDD,Metal1,909.652,1159.968,1.197201,2.799,0.2332,1.2
VDD,6,_24024_,VDD,Metal1,939.360,1160.953,1.197201,2.799,0.2332,1.2
VDD,7,_23346_,VDD,Metal1,929.243,1100.379,1.197205,2.795,0.2329,1.2
VDD,8,_23284_,VDD,Metal1,937.493,1100.346,1.197205,2.795,0.2329,1.2
VDD,9,_23283_,VDD,Metal1,935.520,1100.473,1.197205,2.795,0.2329,1.2
VDD,10,_23282_,VDD,Metal1,932.303,1099.623,1.197205,2.795,0.2329,1.2
VDD,11,_23277_,VDD,Metal1,930.350,1099.648,1.197205,2.795,0.2329,1.2
VDD,12,_23273_,VDD,Metal1,938.400,1099.486,1.197205,2.795,0.2329,1.2
VDD,13,_23272_,VDD,Metal1,936.480,1099.486,1.197205,2.795,0.2329,1.2
VDD,14,_23270_,VDD,Metal1,934.345,1099.645,1.197205,2.795,0.2329,1.2
VDD,15,_23266_,VDD,Metal1,932.310,1100.231,1.197205,2.795,0.2329,1.2
VDD,16,_23265_,VDD,Metal1,928.585,1099.645,1.197205,2.795,0.2329,1.2
VDD,17,_23264_,VDD,Metal1,926.070,1099.728,1.197206,2.794,0.2328,1.2
VDD,18,_23995_,VDD,Metal1,923.305,1100.315,1.197209,2.791,0.2326,1.2
VDD,19,_23945_,VDD,Metal1,923.305,1099.645,1.197209,2.791,0.2326,1.2
VDD,20,_23994_,VDD,Metal1,921.385,1100.315,1.197211,2.789,0.2324,1.2

net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_leaf_204_adc_clk_tap_out,VDD,Metal1,1196.400,1409.432,1.196644,3.356,0.2797,1.2
VDD,2,_37570_,VDD,Metal1,1205.760,1409.446,1.196644,3.356,0.2797,1.2
VDD,3,_37429_,VDD,Metal1,1191.983,1410.296,1.196644,3.356,0.2797,1.2
VDD,4,clkbuf_7_13__f_adc_clk_tap_out,VDD,Metal1,1216.080,1410.447,1.196645,3.355,0.2796,1.2
VDD,5,_33777_,VDD,Metal1,1212.000,1409.446,1.196645,3.355,0.2796,1.2
VDD,6,_33760_,VDD,Metal1,1215.360,1409.446,1.196645,3.355,0.2796,1.2
VDD,7,_33751_,VDD,Metal1,1217.280,1409.446,1.196645,3.355,0.2796,1.2
VDD,8,clkload100,VDD,Metal1,1187.498,1410.386,1.196656,3.344,0.2787,1.2
VDD,9,fanout10030,VDD,Metal1,1187.010,1409.772,1.196656,3.344,0.2787,1.2
VDD,10,place8556,VDD,Metal1,1029.570,1228.667,1.196657,3.343,0.2786,1.2
VDD,11,_24464_,VDD,Metal1,1031.150,1228.831,1.196657,3.343,0.2786,1.2
VDD,12,fanout9729,VDD,Metal1,1019.490,1228.332,1.196658,3.342,0.2785,1.2
VDD,13,u_core.u_filter_bank.g_filter\[1\].u_filter.sum_1\[12\]$_DFF_PN0_,VDD,Metal1,1020.052,1228.991,1.196658,3.342,0.2785,1.2
VDD,14,u_core.u_filter_bank.g_filter\[1\].u_filter.sum_0\[12\]$_DFF_PN0_,VDD,Metal1,1028.692,1228.008,1.196658,3.342,0.2785,1.2
VDD,15,clkbuf_7_116__f_adc_clk_tap_out,VDD,Metal1,1128.240,1138.287,1.196659,3.341,0.2784,1.2
VDD,16,_35119_,VDD,Metal1,1125.497,1137.615,1.196659,3.341,0.2784,1.2
VDD,17,_35054_,VDD,Metal1,1130.910,1137.446,1.196659,3.341,0.2784,1.2
VDD,18,_35053_,VDD,Metal1,1122.773,1137.413,1.196659,3.341,0.2784,1.2
VDD,19,_34989_,VDD,Metal1,1133.910,1137.528,1.196659,3.341,0.2784,1.2
VDD,20,_34981_,VDD,Metal1,1128.480,1137.286,1.196659,3.341,0.2784,1.2

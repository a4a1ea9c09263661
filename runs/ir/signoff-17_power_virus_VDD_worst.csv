net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_leaf_607_adc_clk_tap_out,VDD,Metal1,1324.560,1183.647,1.196461,3.539,0.2949,1.2
VDD,2,_39484_,VDD,Metal1,1321.920,1182.646,1.196461,3.539,0.2949,1.2
VDD,3,_39480_,VDD,Metal1,1320.000,1182.646,1.196461,3.539,0.2949,1.2
VDD,4,_38435_,VDD,Metal1,1324.598,1182.740,1.196461,3.539,0.2949,1.2
VDD,5,_38433_,VDD,Metal1,1329.263,1182.783,1.196461,3.539,0.2949,1.2
VDD,6,_38432_,VDD,Metal1,1327.200,1182.646,1.196461,3.539,0.2949,1.2
VDD,7,place7010,VDD,Metal1,1318.050,1182.972,1.196464,3.536,0.2947,1.2
VDD,8,place9229,VDD,Metal1,1331.490,1182.972,1.196467,3.533,0.2944,1.2
VDD,9,_38427_,VDD,Metal1,1315.945,1182.805,1.196470,3.530,0.2942,1.2
VDD,10,place9227,VDD,Metal1,1315.170,1183.307,1.196472,3.528,0.2940,1.2
VDD,11,_38431_,VDD,Metal1,1333.070,1182.808,1.196472,3.528,0.2940,1.2
VDD,12,u_core.u_peak_detector.g_filter\[5\].filter_peak\[5\]$_DFFE_PN0P_,VDD,Metal1,1341.172,1183.631,1.196476,3.524,0.2937,1.2
VDD,13,_39477_,VDD,Metal1,1336.943,1182.783,1.196476,3.524,0.2937,1.2
VDD,14,_38463_,VDD,Metal1,1346.063,1182.783,1.196476,3.524,0.2937,1.2
VDD,15,_38441_,VDD,Metal1,1334.990,1182.808,1.196476,3.524,0.2937,1.2
VDD,16,clkbuf_4_2_1_adc_clk_tap_out,VDD,Metal1,1306.800,1182.632,1.196485,3.515,0.2929,1.2
VDD,17,u_core.u_peak_detector.g_filter\[2\].held_max\[6\]$_DFF_PN0_,VDD,Metal1,1296.052,1183.631,1.196486,3.514,0.2928,1.2
VDD,18,u_core.u_peak_detector.g_filter\[3\].held_max\[4\]$_DFF_PN0_,VDD,Metal1,1289.812,1182.648,1.196489,3.511,0.2926,1.2
VDD,19,clkbuf_7_111__f_adc_clk_tap_out,VDD,Metal1,890.640,1213.887,1.196508,3.492,0.2910,1.2
VDD,20,fanout9886,VDD,Metal1,888.930,1213.212,1.196508,3.492,0.2910,1.2

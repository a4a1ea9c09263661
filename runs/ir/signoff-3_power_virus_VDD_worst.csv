net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VDD,1,clkbuf_7_109__f_adc_clk_tap_out,VDD,Metal1,997.680,1108.047,1.196412,3.588,0.2990,1.2
VDD,2,u_core.u_filter_bank.g_filter\[3\].u_filter.sum_0\[7\]$_DFF_PN0_,VDD,Metal1,999.892,1107.048,1.196412,3.588,0.2990,1.2
VDD,3,u_core.u_filter_bank.g_filter\[3\].u_filter.sum_2\[6\]$_DFF_PN0_,VDD,Metal1,1011.892,1108.031,1.196413,3.587,0.2989,1.2
VDD,4,clkload40,VDD,Metal1,985.680,1107.032,1.196415,3.585,0.2987,1.2
VDD,5,clkbuf_leaf_132_adc_clk_tap_out,VDD,Metal1,985.680,1108.047,1.196415,3.585,0.2987,1.2
VDD,6,_25395_,VDD,Metal1,978.720,1107.046,1.196424,3.576,0.2980,1.2
VDD,7,_28597_,VDD,Metal1,1023.470,1107.208,1.196439,3.561,0.2967,1.2
VDD,8,_28646_,VDD,Metal1,1028.641,1107.120,1.196468,3.532,0.2943,1.2
VDD,9,_41608_,VDD,Metal1,972.265,1107.875,1.196502,3.498,0.2915,1.2
VDD,10,_28644_,VDD,Metal1,1034.990,1107.871,1.196505,3.495,0.2913,1.2
VDD,11,_28749_,VDD,Metal1,1038.440,1107.825,1.196509,3.491,0.2909,1.2
VDD,12,_28696_,VDD,Metal1,1036.801,1107.120,1.196509,3.491,0.2909,1.2
VDD,13,_28808_,VDD,Metal1,1040.270,1107.871,1.196514,3.486,0.2905,1.2
VDD,14,_28697_,VDD,Metal1,1040.840,1107.254,1.196514,3.486,0.2905,1.2
VDD,15,place9142,VDD,Metal1,970.151,1107.262,1.196518,3.482,0.2902,1.2
VDD,16,fanout9695,VDD,Metal1,1017.090,1220.772,1.196545,3.455,0.2879,1.2
VDD,17,u_core.u_filter_bank.g_filter\[1\].u_filter.sum_1\[13\]$_DFF_PN0_,VDD,Metal1,1010.452,1221.431,1.196545,3.455,0.2879,1.2
VDD,18,u_core.u_filter_bank.g_filter\[1\].u_filter.sum_0\[12\]$_DFF_PN0_,VDD,Metal1,1005.652,1220.448,1.196545,3.455,0.2879,1.2
VDD,19,_24940_,VDD,Metal1,992.881,1221.273,1.196556,3.444,0.2870,1.2
VDD,20,u_core.u_filter_bank.g_filter\[1\].u_filter.running_sum\[11\]$_DFF_PN0_,VDD,Metal1,982.612,1220.448,1.196559,3.441,0.2868,1.2

net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,clkbuf_leaf_120_adc_clk_tap_out,VSS,Metal1,948.720,1089.029,0.002498,2.498,0.2082,1.2
VSS,2,_26241_,VSS,Metal1,953.870,1088.392,0.002498,2.498,0.2082,1.2
VSS,3,_25907_,VSS,Metal1,946.696,1088.363,0.002498,2.498,0.2082,1.2
VSS,4,_25906_,VSS,Metal1,944.167,1088.353,0.002498,2.498,0.2082,1.2
VSS,5,_26243_,VSS,Metal1,957.038,1087.955,0.002496,2.496,0.2080,1.2
VSS,6,_26242_,VSS,Metal1,959.656,1088.363,0.002494,2.494,0.2078,1.2
VSS,7,_26222_,VSS,Metal1,963.920,1088.306,0.002491,2.491,0.2076,1.2
VSS,8,clkbuf_7_115__f_adc_clk_tap_out,VSS,Metal1,977.040,1043.669,0.002490,2.490,0.2075,1.2
VSS,9,_21345_,VSS,Metal1,979.905,1043.016,0.002490,2.490,0.2075,1.2
VSS,10,_21274_,VSS,Metal1,977.985,1043.016,0.002490,2.490,0.2075,1.2
VSS,11,_21271_,VSS,Metal1,982.785,1043.016,0.002490,2.490,0.2075,1.2
VSS,12,_21265_,VSS,Metal1,972.225,1043.016,0.002490,2.490,0.2075,1.2
VSS,13,_25899_,VSS,Metal1,967.253,1088.310,0.002489,2.489,0.2074,1.2
VSS,14,_25908_,VSS,Metal1,969.853,1088.950,0.002488,2.488,0.2073,1.2
VSS,15,_25892_,VSS,Metal1,970.133,1088.310,0.002488,2.488,0.2073,1.2
VSS,16,place7732,VSS,Metal1,969.085,1043.067,0.002482,2.482,0.2068,1.2
VSS,17,_21348_,VSS,Metal1,966.389,1043.551,0.002476,2.476,0.2063,1.2
VSS,18,_21346_,VSS,Metal1,987.029,1043.551,0.002475,2.475,0.2063,1.2
VSS,19,_21273_,VSS,Metal1,985.665,1043.016,0.002475,2.475,0.2063,1.2
VSS,20,fanout9908,VSS,Metal1,963.805,1043.492,0.002471,2.471,0.2059,1.2

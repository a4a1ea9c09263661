net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,clkbuf_leaf_120_adc_clk_tap_out,VSS,Metal1,948.720,1089.029,0.002089,2.089,0.1741,1.2
VSS,2,_26241_,VSS,Metal1,953.870,1088.392,0.002089,2.089,0.1741,1.2
VSS,3,_25907_,VSS,Metal1,946.696,1088.363,0.002089,2.089,0.1741,1.2
VSS,4,_25906_,VSS,Metal1,944.167,1088.353,0.002089,2.089,0.1741,1.2
VSS,5,_26243_,VSS,Metal1,957.038,1087.955,0.002087,2.087,0.1739,1.2
VSS,6,_26242_,VSS,Metal1,959.656,1088.363,0.002084,2.084,0.1737,1.2
VSS,7,_26222_,VSS,Metal1,963.920,1088.306,0.002081,2.081,0.1734,1.2
VSS,8,clkbuf_7_115__f_adc_clk_tap_out,VSS,Metal1,977.040,1043.669,0.002079,2.079,0.1733,1.2
VSS,9,_25899_,VSS,Metal1,967.253,1088.310,0.002079,2.079,0.1733,1.2
VSS,10,_21345_,VSS,Metal1,979.905,1043.016,0.002079,2.079,0.1733,1.2
VSS,11,_21274_,VSS,Metal1,977.985,1043.016,0.002079,2.079,0.1733,1.2
VSS,12,_21271_,VSS,Metal1,982.785,1043.016,0.002079,2.079,0.1733,1.2
VSS,13,_21265_,VSS,Metal1,972.225,1043.016,0.002079,2.079,0.1733,1.2
VSS,14,_25908_,VSS,Metal1,969.853,1088.950,0.002077,2.077,0.1731,1.2
VSS,15,_25892_,VSS,Metal1,970.133,1088.310,0.002077,2.077,0.1731,1.2
VSS,16,place7732,VSS,Metal1,969.085,1043.067,0.002073,2.073,0.1728,1.2
VSS,17,_21348_,VSS,Metal1,966.389,1043.551,0.002068,2.068,0.1723,1.2
VSS,18,clkbuf_7_66__f_adc_clk_tap_out,VSS,Metal1,1142.640,869.010,0.002067,2.067,0.1722,1.2
VSS,19,u_core.u_filter_bank.g_filter\[2\].u_filter.sum_2\[17\]$_DFF_PN0_,VSS,Metal1,1153.863,869.702,0.002067,2.067,0.1722,1.2
VSS,20,_27363_,VSS,Metal1,1142.069,869.671,0.002067,2.067,0.1722,1.2

net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,clkbuf_7_125__f_adc_clk_tap_out,VSS,Metal1,830.640,944.610,0.002468,2.468,0.2057,1.2
VSS,2,_23208_,VSS,Metal1,826.229,945.271,0.002468,2.468,0.2057,1.2
VSS,3,_23206_,VSS,Metal1,830.480,945.333,0.002468,2.468,0.2057,1.2
VSS,4,_21560_,VSS,Metal1,834.869,945.271,0.002468,2.468,0.2057,1.2
VSS,5,_23166_,VSS,Metal1,823.235,945.155,0.002426,2.426,0.2022,1.2
VSS,6,_41247_,VSS,Metal1,838.709,944.728,0.002413,2.413,0.2011,1.2
VSS,7,_21530_,VSS,Metal1,838.333,945.310,0.002413,2.413,0.2011,1.2
VSS,8,_23615_,VSS,Metal1,840.533,945.330,0.002412,2.412,0.2010,1.2
VSS,9,_23207_,VSS,Metal1,820.852,945.180,0.002409,2.409,0.2008,1.2
VSS,10,clkbuf_leaf_40_adc_clk_tap_out,VSS,Metal1,958.800,968.069,0.002405,2.405,0.2004,1.2
VSS,11,fanout9576,VSS,Metal1,861.565,944.787,0.002405,2.405,0.2004,1.2
VSS,12,u_core.u_filter_bank.g_filter\[5\].u_filter.difference_0\[6\]$_DFF_PN0_,VSS,Metal1,853.383,945.302,0.002405,2.405,0.2004,1.2
VSS,13,_41010_,VSS,Metal1,958.813,967.370,0.002405,2.405,0.2004,1.2
VSS,14,_41009_,VSS,Metal1,954.293,967.350,0.002405,2.405,0.2004,1.2
VSS,15,_25565_,VSS,Metal1,845.909,944.728,0.002405,2.405,0.2004,1.2
VSS,16,_24101_,VSS,Metal1,956.620,967.390,0.002405,2.405,0.2004,1.2
VSS,17,_23378_,VSS,Metal1,960.705,967.416,0.002405,2.405,0.2004,1.2
VSS,18,place7819,VSS,Metal1,949.885,967.892,0.002402,2.402,0.2002,1.2
VSS,19,u_core.u_filter_bank.g_filter\[2\].u_filter.prefix_0\[1\]$_DFF_PN0_,VSS,Metal1,943.623,967.377,0.002402,2.402,0.2002,1.2
VSS,20,_41006_,VSS,Metal1,951.585,967.943,0.002402,2.402,0.2002,1.2

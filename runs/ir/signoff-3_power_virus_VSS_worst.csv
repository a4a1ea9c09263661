net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,u_core.u_peak_detector.g_filter\[3\].held_max\[9\]$_DFF_PN0_,VSS,Metal1,1242.663,1269.777,0.002823,2.823,0.2352,1.2
VSS,2,u_core.u_peak_detector.g_filter\[3\].held_max\[7\]$_DFF_PN0_,VSS,Metal1,1248.423,1270.382,0.002823,2.823,0.2352,1.2
VSS,3,u_core.u_peak_detector.g_filter\[3\].filter_peak\[3\]$_DFFE_PN0P_,VSS,Metal1,1259.463,1269.777,0.002822,2.822,0.2352,1.2
VSS,4,_39451_,VSS,Metal1,1267.733,1270.410,0.002822,2.822,0.2352,1.2
VSS,5,_21929_,VSS,Metal1,1265.505,1270.343,0.002822,2.822,0.2352,1.2
VSS,6,hold10701,VSS,Metal1,1230.918,1269.872,0.002821,2.821,0.2351,1.2
VSS,7,clkload56,VSS,Metal1,1223.501,1269.793,0.002821,2.821,0.2351,1.2
VSS,8,clkbuf_leaf_163_adc_clk_tap_out,VSS,Metal1,1228.080,1270.469,0.002821,2.821,0.2351,1.2
VSS,9,place9039,VSS,Metal1,1226.764,1269.703,0.002821,2.821,0.2351,1.2
VSS,10,_39452_,VSS,Metal1,1269.853,1270.390,0.002820,2.820,0.2350,1.2
VSS,11,clkload97,VSS,Metal1,1277.040,1270.469,0.002818,2.818,0.2348,1.2
VSS,12,_39405_,VSS,Metal1,1276.853,1269.750,0.002818,2.818,0.2348,1.2
VSS,13,_39368_,VSS,Metal1,1274.400,1269.786,0.002818,2.818,0.2348,1.2
VSS,14,_39367_,VSS,Metal1,1272.110,1269.832,0.002818,2.818,0.2348,1.2
VSS,15,clkbuf_7_125__f_adc_clk_tap_out,VSS,Metal1,830.640,944.610,0.002816,2.816,0.2347,1.2
VSS,16,_23208_,VSS,Metal1,826.229,945.271,0.002816,2.816,0.2347,1.2
VSS,17,_23206_,VSS,Metal1,830.480,945.333,0.002816,2.816,0.2347,1.2
VSS,18,_21560_,VSS,Metal1,834.869,945.271,0.002816,2.816,0.2347,1.2
VSS,19,clkbuf_leaf_40_adc_clk_tap_out,VSS,Metal1,958.800,968.069,0.002808,2.808,0.2340,1.2
VSS,20,_41010_,VSS,Metal1,958.813,967.370,0.002808,2.808,0.2340,1.2

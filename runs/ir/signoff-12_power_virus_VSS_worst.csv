net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,clkbuf_leaf_210_adc_clk_tap_out,VSS,Metal1,1237.200,1451.909,0.002508,2.508,0.2090,1.2
VSS,2,place9527,VSS,Metal1,1235.696,1451.214,0.002508,2.508,0.2090,1.2
VSS,3,_37736_,VSS,Metal1,1232.647,1451.352,0.002508,2.508,0.2090,1.2
VSS,4,_30678_,VSS,Metal1,1241.812,1451.340,0.002508,2.508,0.2090,1.2
VSS,5,clkload176,VSS,Metal1,1258.541,1451.806,0.002507,2.507,0.2089,1.2
VSS,6,place7186,VSS,Metal1,1249.405,1451.732,0.002507,2.507,0.2089,1.2
VSS,7,u_core.u_ingest.gate_index_3\[9\]$_DFFE_PN0P_,VSS,Metal1,1251.303,1451.217,0.002507,2.507,0.2089,1.2
VSS,8,_38628_,VSS,Metal1,1251.413,1451.850,0.002507,2.507,0.2089,1.2
VSS,9,_38626_,VSS,Metal1,1253.416,1451.796,0.002507,2.507,0.2089,1.2
VSS,10,_41041_,VSS,Metal1,1261.013,1451.190,0.002505,2.505,0.2087,1.2
VSS,11,_37734_,VSS,Metal1,1229.767,1451.233,0.002505,2.505,0.2087,1.2
VSS,12,_38629_,VSS,Metal1,1263.016,1451.243,0.002504,2.504,0.2087,1.2
VSS,13,_30662_,VSS,Metal1,1263.470,1451.767,0.002504,2.504,0.2087,1.2
VSS,14,place9221,VSS,Metal1,1223.485,1451.307,0.002481,2.481,0.2068,1.2
VSS,15,_38615_,VSS,Metal1,1265.025,1451.256,0.002478,2.478,0.2065,1.2
VSS,16,_30677_,VSS,Metal1,1265.767,1451.806,0.002478,2.478,0.2065,1.2
VSS,17,_30664_,VSS,Metal1,1268.125,1451.772,0.002477,2.477,0.2064,1.2
VSS,18,clkbuf_4_15_0_adc_clk_tap_out,VSS,Metal1,1064.880,1050.450,0.002476,2.476,0.2063,1.2
VSS,19,_28832_,VSS,Metal1,1056.960,1051.133,0.002474,2.474,0.2062,1.2
VSS,20,clkload233,VSS,Metal1,1270.190,1451.272,0.002472,2.472,0.2060,1.2

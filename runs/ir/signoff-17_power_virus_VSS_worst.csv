net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,clkbuf_7_120__f_adc_clk_tap_out,VSS,Metal1,970.800,1073.130,0.002573,2.573,0.2144,1.2
VSS,2,u_core.u_filter_bank.past\[14\]$_DFF_PN0_,VSS,Metal1,971.943,1073.822,0.002573,2.573,0.2144,1.2
VSS,3,place9391,VSS,Metal1,961.405,1073.307,0.002565,2.565,0.2137,1.2
VSS,4,u_core.u_filter_bank.past\[59\]$_DFF_PN0_,VSS,Metal1,953.223,1073.822,0.002564,2.564,0.2137,1.2
VSS,5,clkbuf_7_121__f_adc_clk_tap_out,VSS,Metal1,994.320,1073.130,0.002558,2.558,0.2132,1.2
VSS,6,u_core.u_filter_bank.past\[74\]$_DFF_PN0_,VSS,Metal1,988.743,1073.822,0.002558,2.558,0.2132,1.2
VSS,7,_25879_,VSS,Metal1,998.453,1073.850,0.002558,2.558,0.2132,1.2
VSS,8,_25878_,VSS,Metal1,1000.065,1073.783,0.002558,2.558,0.2132,1.2
VSS,9,u_core.u_filter_bank.g_filter\[2\].u_filter.running_sum\[5\]$_DFF_PN1_,VSS,Metal1,936.423,1073.822,0.002555,2.555,0.2129,1.2
VSS,10,_41470_,VSS,Metal1,932.789,1073.248,0.002555,2.555,0.2129,1.2
VSS,11,_20997_,VSS,Metal1,926.435,1073.365,0.002537,2.537,0.2114,1.2
VSS,12,_41467_,VSS,Metal1,924.590,1073.767,0.002531,2.531,0.2109,1.2
VSS,13,_20995_,VSS,Metal1,924.000,1073.226,0.002531,2.531,0.2109,1.2
VSS,14,_20989_,VSS,Metal1,923.150,1073.767,0.002531,2.531,0.2109,1.2
VSS,15,clkbuf_6_7_0_adc_clk_tap_out,VSS,Metal1,1168.560,1414.109,0.002525,2.525,0.2104,1.2
VSS,16,u_core.u_filter_bank.side_2\[35\]$_DFF_PN0_,VSS,Metal1,1169.703,1413.417,0.002525,2.525,0.2104,1.2
VSS,17,clkload82,VSS,Metal1,1199.630,1413.967,0.002519,2.519,0.2099,1.2
VSS,18,clkbuf_leaf_223_adc_clk_tap_out,VSS,Metal1,1185.360,1414.109,0.002519,2.519,0.2099,1.2
VSS,19,u_core.u_config_regs.threshold_register_value\[13\]$_DFFE_PN0P_,VSS,Metal1,1193.223,1413.417,0.002519,2.519,0.2099,1.2
VSS,20,_41014_,VSS,Metal1,1183.715,1413.565,0.002519,2.519,0.2099,1.2

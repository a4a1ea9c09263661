net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,clkbuf_7_120__f_adc_clk_tap_out,VSS,Metal1,970.800,1073.130,0.002146,2.146,0.1788,1.2
VSS,2,u_core.u_filter_bank.past\[14\]$_DFF_PN0_,VSS,Metal1,971.943,1073.822,0.002146,2.146,0.1788,1.2
VSS,3,place9391,VSS,Metal1,961.405,1073.307,0.002139,2.139,0.1782,1.2
VSS,4,u_core.u_filter_bank.past\[59\]$_DFF_PN0_,VSS,Metal1,953.223,1073.822,0.002139,2.139,0.1782,1.2
VSS,5,clkbuf_7_113__f_adc_clk_tap_out,VSS,Metal1,966.000,876.570,0.002133,2.133,0.1777,1.2
VSS,6,u_core.u_filter_bank.past\[88\]$_DFF_PN0_,VSS,Metal1,971.943,877.262,0.002133,2.133,0.1777,1.2
VSS,7,_25542_,VSS,Metal1,977.025,876.696,0.002133,2.133,0.1777,1.2
VSS,8,_25539_,VSS,Metal1,975.105,876.696,0.002133,2.133,0.1777,1.2
VSS,9,_25537_,VSS,Metal1,979.252,876.780,0.002133,2.133,0.1777,1.2
VSS,10,clkbuf_7_121__f_adc_clk_tap_out,VSS,Metal1,994.320,1073.130,0.002131,2.131,0.1776,1.2
VSS,11,clkbuf_7_103__f_adc_clk_tap_out,VSS,Metal1,858.000,929.490,0.002131,2.131,0.1776,1.2
VSS,12,u_core.u_filter_bank.past\[74\]$_DFF_PN0_,VSS,Metal1,988.743,1073.822,0.002131,2.131,0.1776,1.2
VSS,13,_41789_,VSS,Metal1,860.865,930.143,0.002131,2.131,0.1776,1.2
VSS,14,_25879_,VSS,Metal1,998.453,1073.850,0.002131,2.131,0.1776,1.2
VSS,15,_25878_,VSS,Metal1,1000.065,1073.783,0.002131,2.131,0.1776,1.2
VSS,16,u_core.u_filter_bank.g_filter\[2\].u_filter.running_sum\[5\]$_DFF_PN1_,VSS,Metal1,936.423,1073.822,0.002130,2.130,0.1775,1.2
VSS,17,_41470_,VSS,Metal1,932.789,1073.248,0.002130,2.130,0.1775,1.2
VSS,18,_23829_,VSS,Metal1,850.229,930.151,0.002126,2.126,0.1772,1.2
VSS,19,u_core.u_filter_bank.past\[55\]$_DFF_PN0_,VSS,Metal1,872.583,930.182,0.002124,2.124,0.1770,1.2
VSS,20,u_core.u_filter_bank.past\[250\]$_DFF_PN0_,VSS,Metal1,874.503,929.577,0.002123,2.123,0.1769,1.2

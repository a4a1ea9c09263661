net,rank,instance,terminal,layer,x_um,y_um,voltage_v,drop_mv,drop_pct,supply_v
VSS,1,u_core.u_filter_bank.past\[13\]$_DFF_PN0_,VSS,Metal1,972.423,906.897,0.002113,2.113,0.1761,1.2
VSS,2,u_core.u_filter_bank.g_filter\[2\].u_filter.prefix_0\[11\]$_DFF_PN0_,VSS,Metal1,972.423,907.502,0.002113,2.113,0.1761,1.2
VSS,3,clkbuf_leaf_690_adc_clk_tap_out,VSS,Metal1,955.920,906.810,0.002111,2.111,0.1759,1.2
VSS,4,_41295_,VSS,Metal1,960.225,907.463,0.002111,2.111,0.1759,1.2
VSS,5,_41294_,VSS,Metal1,958.190,907.447,0.002111,2.111,0.1759,1.2
VSS,6,_41293_,VSS,Metal1,952.373,907.530,0.002111,2.111,0.1759,1.2
VSS,7,_41290_,VSS,Metal1,953.985,907.463,0.002111,2.111,0.1759,1.2
VSS,8,_23451_,VSS,Metal1,956.385,907.463,0.002111,2.111,0.1759,1.2
VSS,9,_23505_,VSS,Metal1,982.133,907.530,0.002109,2.109,0.1757,1.2
VSS,10,_23504_,VSS,Metal1,983.745,907.463,0.002107,2.107,0.1756,1.2
VSS,11,u_core.u_filter_bank.past\[44\]$_DFF_PN0_,VSS,Metal1,994.983,906.897,0.002092,2.092,0.1743,1.2
VSS,12,_41443_,VSS,Metal1,999.412,907.380,0.002092,2.092,0.1743,1.2
VSS,13,_41431_,VSS,Metal1,1002.013,907.510,0.002092,2.092,0.1743,1.2
VSS,14,_41430_,VSS,Metal1,997.493,907.530,0.002092,2.092,0.1743,1.2
VSS,15,clkbuf_7_114__f_adc_clk_tap_out,VSS,Metal1,957.360,1088.250,0.002085,2.085,0.1737,1.2
VSS,16,clkbuf_leaf_127_adc_clk_tap_out,VSS,Metal1,984.240,1089.029,0.002085,2.085,0.1737,1.2
VSS,17,u_core.u_filter_bank.g_filter\[3\].u_filter.prefix_0\[6\]$_DFF_PN0_,VSS,Metal1,973.863,1088.337,0.002085,2.085,0.1737,1.2
VSS,18,u_core.u_filter_bank.g_filter\[1\].u_filter.difference_1\[15\]$_DFF_PN0_,VSS,Metal1,967.143,1088.942,0.002085,2.085,0.1737,1.2
VSS,19,_25464_,VSS,Metal1,989.429,1088.368,0.002085,2.085,0.1737,1.2
VSS,20,_25463_,VSS,Metal1,984.460,1088.350,0.002085,2.085,0.1737,1.2

# Hot spots of run signoff-3: the local peaks of its worst-node lists in this folder, with their drops in mV
# A blank drop was not among that workload's 20 worst nodes.
name,net,x_um,y_um,power_virus_mv,workload_mv,cells
V1,VDD,998,1108,3.588,2.981,clkbuf_7_109 and clkbuf_leaf_132 with clkload40 among the filter 3 running sums
V2,VDD,1010,1221,3.455,2.833,the filter 1 running sums and fanout9695
V3,VDD,906,1123,,2.839,clkbuf_7_103 with clkload38
G1,VSS,1243,1270,2.823,,clkbuf_leaf_163 with clkload56 among the peak detector's filter 3 registers
G2,VSS,831,945,2.816,2.468,clkbuf_7_125 among the filter 5 differences
G3,VSS,959,968,2.808,2.405,clkbuf_leaf_40 among the filter 2 prefix registers

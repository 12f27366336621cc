Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,133.38,168.75,M1,clkbuf_1_0__f_l2_clk,BUFx12f_ASAP7_75t_SL,8.3,1.19,
VDD,2,133.00,129.33,M1,_083834_,INVx5_ASAP7_75t_SL,7.5,1.07,"read at FILL_470_2421 (DECAPx1_ASAP7_75t_L), 0.0 um away"
VDD,3,146.77,129.33,M1,_085670_,INVx2_ASAP7_75t_R,7.2,1.04,
VDD,4,25.16,152.55,M1,clkbuf_4_8__f_core_clk,BUFx8_ASAP7_75t_SL,6.9,0.99,
VDD,5,168.05,125.55,M1,rebuffer2211,BUFx3_ASAP7_75t_R,5.9,0.85,
VDD,6,36.13,152.55,M1,rebuffer3778,BUFx3_ASAP7_75t_R,5.8,0.82,"read at FILL_557_618 (DECAPx10_ASAP7_75t_L), 0.3 um away"
VDD,7,146.61,83.43,M1,rebuffer2391,BUFx4_ASAP7_75t_R,5.4,0.77,"read at FILL_301_2672 (DECAPx2_ASAP7_75t_SL), 0.0 um away"
VDD,8,133.08,153.09,M1,clkbuf_leaf_8_l2_clk,BUFx4_ASAP7_75t_SL,5.3,0.76,
VDD,9,173.61,46.17,M1,clkbuf_2_1__f__015284_,BUFx12f_ASAP7_75t_SL,5.3,0.76,
VDD,10,179.12,104.49,M1,rebuffer1714,INVx2_ASAP7_75t_R,5.2,0.75,
VSS,1,8.07,234.72,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),15.0,2.15,
VSS,2,14.55,249.48,M1,hold10215,BUFx4_ASAP7_75t_R,14.9,2.13,
VSS,3,2.21,254.34,M1,output8102,BUFx2_ASAP7_75t_L,13.0,1.85,"read at PHY_EDGE_ROW_933_Left_1869 (TAPCELL_ASAP7_75t_L), 1.8 um away"
VSS,4,26.08,251.10,M1,_059279_,AO32x1_ASAP7_75t_R,11.8,1.69,
VSS,5,17.87,237.06,M1,_072801_,AO32x1_ASAP7_75t_R,11.2,1.60,
VSS,6,14.96,227.34,M1,hold16001,BUFx2_ASAP7_75t_R,9.9,1.42,"read at FILL_833_226 (DECAPx10_ASAP7_75t_L), 0.3 um away"
VSS,7,26.41,231.66,M1,hold10370,BUFx2_ASAP7_75t_R,9.6,1.38,"read at PHY_EDGE_ROW_849_2_Right_6776 (TAPCELL_ASAP7_75t_L), 0.1 um away"
VSS,8,2.21,216.00,M1,PHY_EDGE_ROW_791_1_Left_930,TAPCELL_ASAP7_75t_L,8.8,1.26,no logic cell within 3 um
VSS,9,23.27,221.40,M1,u_tlb.entry_asid[6][6]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,8.5,1.22,"read at FILL_811_380 (DECAPx10_ASAP7_75t_L), 1.4 um away"
VSS,10,12.37,216.00,M1,hold10232,BUFx4_ASAP7_75t_R,8.4,1.20,"read at FILL_791_178 (DECAPx10_ASAP7_75t_L), 1.1 um away"

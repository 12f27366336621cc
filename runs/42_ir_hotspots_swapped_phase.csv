Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,8.07,235.10,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),13.7,1.96,
VDD,2,9.86,254.07,M1,clkbuf_leaf_94_core_clk,BUFx4_ASAP7_75t_SL,12.5,1.79,
VDD,3,22.52,244.35,M1,clkbuf_leaf_36_core_clk,BUFx12f_ASAP7_75t_SL,11.1,1.58,
VDD,4,19.98,254.07,M1,_063815_,AO32x1_ASAP7_75t_R,10.8,1.54,
VDD,5,17.66,231.93,M1,_075354_,XNOR2x2_ASAP7_75t_R,10.4,1.49,"read at FILL_851_285 (DECAPx1_ASAP7_75t_R), 0.0 um away"
VDD,6,95.36,157.41,M1,clkbuf_leaf_0_core_clk,BUFx12f_ASAP7_75t_SL,9.1,1.31,
VDD,7,26.41,226.53,M1,u_rmap.compare_tag[4]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,8.7,1.25,"read at PHY_EDGE_ROW_830_2_Right_5447 (TAPCELL_ASAP7_75t_L), 0.1 um away"
VDD,8,30.05,254.61,M1,input25595,BUFx2_ASAP7_75t_R,8.7,1.24,
VDD,9,14.96,222.21,M1,u_miss_fifo.head_word[45]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,8.5,1.21,"read at FILL_814_226 (DECAPx10_ASAP7_75t_L), 2.3 um away"
VDD,10,2.21,214.11,M1,PHY_EDGE_ROW_784_1_Left_923,TAPCELL_ASAP7_75t_L,7.7,1.10,no logic cell within 3 um
VSS,1,95.36,157.14,M1,clkbuf_leaf_0_core_clk,BUFx12f_ASAP7_75t_SL,9.3,1.33,
VSS,2,129.22,99.36,M1,clkbuf_0__015348_,BUFx24_ASAP7_75t_SL,7.7,1.10,
VSS,3,168.05,120.42,M1,clkbuf_3_2__f__015348_,BUFx12f_ASAP7_75t_SL,7.3,1.04,
VSS,4,179.28,131.22,M1,u_retire.u_rsp_out.rsp_data[915]$_DFF_P_,SDFHx2_ASAP7_75t_R,6.8,0.98,
VSS,5,178.60,120.96,M1,clkbuf_leaf_16__015348_,BUFx4_ASAP7_75t_SL,6.6,0.94,
VSS,6,179.90,143.64,M1,clkbuf_leaf_37__015348_,BUFx4_ASAP7_75t_SL,6.4,0.91,
VSS,7,167.51,141.48,M1,_067565_,INVx1_ASAP7_75t_L,6.2,0.88,"read at PHY_EDGE_ROW_515_4_Left_3923 (TAPCELL_ASAP7_75t_L), 0.1 um away"
VSS,8,167.99,131.22,M1,_068154_,INVx4_ASAP7_75t_R,6.0,0.86,
VSS,9,148.82,87.26,M1,u_data_banks.g_bank[1].u_wide.u_ram,bank 1 (fakeram7_256x256),6.0,0.86,
VSS,10,167.83,156.06,M1,_065341_,INVx8_ASAP7_75t_R,5.9,0.84,

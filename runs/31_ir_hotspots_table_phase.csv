Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,133.60,154.71,M1,_066328_,AO32x1_ASAP7_75t_R,9.2,1.32,
VDD,2,179.77,116.37,M1,load_slew44192,BUFx3_ASAP7_75t_L,7.2,1.03,
VDD,3,146.21,129.33,M1,sram_clock_leaf_7,BUFx4_ASAP7_75t_SL,7.0,1.01,
VDD,4,178.90,139.59,M1,u_retire.u_rsp_out.rsp_data[912]$_DFF_P_,SDFHx2_ASAP7_75t_L,6.7,0.96,
VDD,5,134.27,129.33,M1,sram_clock_leaf_5,BUFx4_ASAP7_75t_SL,6.7,0.96,
VDD,6,178.01,129.33,M1,clkbuf_leaf_7__015348_,BUFx4_ASAP7_75t_SL,6.6,0.95,
VDD,7,168.18,127.17,M1,_066000_,INVx1_ASAP7_75t_R,6.5,0.94,
VDD,8,51.84,121.77,M1,clkbuf_leaf_22_core_clk,BUFx12f_ASAP7_75t_SL,6.3,0.90,"read at FILL_443_919 (FILLER_ASAP7_75t_R), 0.0 um away"
VDD,9,54.73,179.55,M1,clkbuf_leaf_3_core_clk,BUFx16f_ASAP7_75t_SL,6.1,0.87,"read at FILL_657_973 (FILLERxp5_ASAP7_75t_R), 0.0 um away"
VDD,10,179.33,46.17,M1,clkbuf_leaf_31__015348_,BUFx4_ASAP7_75t_SL,6.1,0.86,"read at FILL_162_3279 (DECAPx1_ASAP7_75t_L), 0.0 um away"
VSS,1,15.71,249.48,M1,sram_clock_leaf_8,BUFx12f_ASAP7_75t_SL,16.1,2.31,
VSS,2,8.07,234.72,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),16.1,2.30,
VSS,3,5.75,253.80,M1,u_tlb.mmu_req_valid$_SDFF_PP0_,SDFHx1_ASAP7_75t_R,14.4,2.05,
VSS,4,25.87,251.64,M1,sram_clock_leaf_9,BUFx12f_ASAP7_75t_SL,12.5,1.78,
VSS,5,17.77,237.60,M1,_061838_,AND3x1_ASAP7_75t_L,11.9,1.70,
VSS,6,14.98,226.80,M1,clkbuf_leaf_34_core_clk,BUFx4_ASAP7_75t_SL,11.4,1.63,
VSS,7,26.41,232.20,M1,load_slew43600,BUFx3_ASAP7_75t_SL,10.3,1.47,"read at PHY_EDGE_ROW_851_2_Right_6778 (TAPCELL_ASAP7_75t_L), 0.1 um away"
VSS,8,2.21,216.00,M1,PHY_EDGE_ROW_791_1_Left_930,TAPCELL_ASAP7_75t_L,9.2,1.31,no logic cell within 3 um
VSS,9,26.24,220.86,M1,_059470_,AO32x2_ASAP7_75t_R,9.0,1.29,"read at FILL_810_445 (FILLER_ASAP7_75t_R), 0.0 um away"
VSS,10,51.84,121.50,M1,clkbuf_leaf_22_core_clk,BUFx12f_ASAP7_75t_SL,9.0,1.28,

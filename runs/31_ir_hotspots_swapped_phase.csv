Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,8.07,235.10,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),15.0,2.14,
VDD,2,5.75,254.07,M1,u_tlb.mmu_req_valid$_SDFF_PP0_,SDFHx1_ASAP7_75t_R,13.6,1.94,
VDD,3,15.71,249.75,M1,sram_clock_leaf_8,BUFx12f_ASAP7_75t_SL,13.5,1.92,
VDD,4,25.87,251.37,M1,sram_clock_leaf_9,BUFx12f_ASAP7_75t_SL,12.1,1.74,
VDD,5,14.98,226.53,M1,clkbuf_leaf_34_core_clk,BUFx4_ASAP7_75t_SL,11.4,1.63,
VDD,6,17.79,237.87,M1,_061835_,INVx1_ASAP7_75t_R,11.4,1.63,
VDD,7,26.32,232.47,M1,load_slew43602,BUFx2_ASAP7_75t_SL,9.9,1.41,"read at FILL_853_447 (FILLERxp5_ASAP7_75t_SL), 0.0 um away"
VDD,8,133.60,154.71,M1,_066328_,AO32x1_ASAP7_75t_R,9.2,1.31,
VDD,9,25.27,222.21,M1,u_tlb.g_entry[0].asid_word[0]$_DFF_P_,SDFHx1_ASAP7_75t_R,8.8,1.26,"read at FILL_814_417 (DECAPx10_ASAP7_75t_R), 0.1 um away"
VDD,10,2.21,214.11,M1,PHY_EDGE_ROW_784_1_Left_923,TAPCELL_ASAP7_75t_L,8.4,1.20,no logic cell within 3 um
VSS,1,51.84,121.50,M1,clkbuf_leaf_22_core_clk,BUFx12f_ASAP7_75t_SL,10.3,1.47,
VSS,2,133.49,154.98,M1,clkbuf_leaf_1_l2_clk,BUFx16f_ASAP7_75t_SL,8.7,1.25,
VSS,3,146.29,129.06,M1,_067687_,AO32x1_ASAP7_75t_R,6.7,0.96,
VSS,4,181.52,119.34,M1,_052599_,INVx2_ASAP7_75t_SL,6.7,0.95,"read at FILL_434_3321 (FILLERxp5_ASAP7_75t_R), 0.0 um away"
VSS,5,181.57,108.54,M1,load_slew44184,BUFx6f_ASAP7_75t_SL,6.4,0.92,"read at FILL_393_3322 (FILLERxp5_ASAP7_75t_L), 0.0 um away"
VSS,6,15.71,249.48,M1,sram_clock_leaf_8,BUFx12f_ASAP7_75t_SL,6.3,0.90,
VSS,7,178.01,129.06,M1,clkbuf_leaf_7__015348_,BUFx4_ASAP7_75t_SL,6.3,0.89,
VSS,8,179.52,145.26,M1,clkbuf_leaf_42__015348_,BUFx4_ASAP7_75t_SL,6.0,0.86,
VSS,9,168.16,111.78,M1,_067841_,OA331x1_ASAP7_75t_R,6.0,0.85,
VSS,10,133.06,132.30,M1,rebuffer47365,INVx4_ASAP7_75t_SL,5.9,0.84,"read at FILL_482_2421 (DECAPx2_ASAP7_75t_L), 0.0 um away"

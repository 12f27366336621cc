Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,35.05,253.53,M1,clkbuf_leaf_31_core_clk,BUFx12f_ASAP7_75t_SL,7.3,1.05,
VDD,2,146.66,129.33,M1,_065660_,OA211x2_ASAP7_75t_R,7.1,1.01,
VDD,3,133.03,129.33,M1,_055676_,OA22x2_ASAP7_75t_R,7.1,1.01,"read at FILL_470_2423 (FILLERxp5_ASAP7_75t_L), 0.0 um away"
VDD,4,133.16,166.05,M1,spare_46_nand,NAND2x1_ASAP7_75t_R,6.7,0.95,"read at FILL_606_2421 (DECAPx4_ASAP7_75t_L), 0.3 um away"
VDD,5,179.20,119.07,M1,clkbuf_leaf_9__015284_,BUFx4_ASAP7_75t_SL,6.3,0.90,
VDD,6,179.31,44.01,M1,clkbuf_leaf_27__015284_,BUFx4_ASAP7_75t_SL,5.7,0.81,
VDD,7,179.71,130.95,M1,clkbuf_leaf_14__015284_,BUFx4_ASAP7_75t_SL,5.6,0.80,"read at FILL_476_3285 (DECAPx2_ASAP7_75t_R), 0.0 um away"
VDD,8,168.10,133.11,M1,_070605_,INVx2_ASAP7_75t_L,5.4,0.77,
VDD,9,181.57,141.21,M1,output34788,BUFx2_ASAP7_75t_R,5.3,0.76,
VDD,10,42.28,227.07,M1,clkbuf_leaf_3_core_clk,BUFx16f_ASAP7_75t_SL,5.3,0.75,
VSS,1,8.07,234.72,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),16.1,2.30,
VSS,2,15.88,249.48,M1,sram_clock_leaf_8,BUFx12f_ASAP7_75t_SL,15.7,2.24,
VSS,3,5.26,253.80,M1,u_tlb.mmu_req_valid$_SDFF_PP0_,SDFHx1_ASAP7_75t_R,14.5,2.06,
VSS,4,25.87,251.10,M1,sram_clock_leaf_9,BUFx12f_ASAP7_75t_SL,12.5,1.79,
VSS,5,20.68,234.90,M1,clkbuf_leaf_28_core_clk,BUFx12f_ASAP7_75t_SL,12.3,1.76,"read at FILL_861_340 (DECAPx2_ASAP7_75t_R), 0.0 um away"
VSS,6,16.17,223.56,M1,clkbuf_leaf_98_core_clk,BUFx4_ASAP7_75t_SL,10.6,1.52,
VSS,7,25.81,226.26,M1,u_tlb.victim[0]$_SDFFE_PP0P_,SDFHx1_ASAP7_75t_R,9.8,1.40,"read at FILL_829_435 (DECAPx2_ASAP7_75t_R), 0.0 um away"
VSS,8,2.21,216.00,M1,PHY_EDGE_ROW_791_1_Left_930,TAPCELL_ASAP7_75t_L,9.2,1.31,no logic cell within 3 um
VSS,9,35.75,253.80,M1,_082391_,INVx1_ASAP7_75t_R,8.9,1.28,"read at FILL_932_611 (DECAPx10_ASAP7_75t_R), 0.1 um away"
VSS,10,42.28,227.34,M1,clkbuf_leaf_3_core_clk,BUFx16f_ASAP7_75t_SL,8.1,1.16,

Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,133.89,173.07,M1,clkbuf_leaf_0_l2_clk,BUFx12f_ASAP7_75t_SL,8.0,1.14,"read at FILL_633_2439 (FILLERxp5_ASAP7_75t_R), 0.0 um away"
VDD,2,56.00,188.19,M1,clkbuf_leaf_2_core_clk,BUFx16f_ASAP7_75t_SL,7.0,1.00,
VDD,3,134.06,128.79,M1,sram_clock_leaf_5,BUFx4_ASAP7_75t_SL,6.4,0.92,
VDD,4,172.37,134.19,M1,clkbuf_0__015348_,BUFx24_ASAP7_75t_SL,6.4,0.91,
VDD,5,178.36,144.45,M1,rebuffer32568,BUFx3_ASAP7_75t_R,6.0,0.86,
VDD,6,179.01,119.61,M1,clkbuf_leaf_2__015348_,BUFx4_ASAP7_75t_SL,5.9,0.84,"read at FILL_434_3272 (DECAPx2_ASAP7_75t_L), 0.0 um away"
VDD,7,181.68,130.41,M1,_053283_,INVx1_ASAP7_75t_R,5.8,0.83,
VDD,8,33.59,152.55,M1,_083095_,AND2x2_ASAP7_75t_SL,5.8,0.83,
VDD,9,146.72,130.41,M1,load_slew29502,BUFx3_ASAP7_75t_R,5.8,0.82,
VDD,10,168.16,143.91,M1,_067178_,AO32x1_ASAP7_75t_L,5.4,0.77,
VSS,1,14.31,249.48,M1,u_miss_fifo.u_sram.u_macro_29199,TIEHIx1_ASAP7_75t_L,16.6,2.38,"read at PHY_EDGE_ROW_915_2_Left_123 (TAPCELL_ASAP7_75t_L), 0.1 um away"
VSS,2,8.07,234.72,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),16.0,2.29,
VSS,3,2.21,254.34,M1,output27945,BUFx2_ASAP7_75t_L,13.7,1.96,"read at PHY_EDGE_ROW_933_Left_1869 (TAPCELL_ASAP7_75t_L), 1.9 um away"
VSS,4,25.87,251.10,M1,sram_clock_leaf_9,BUFx12f_ASAP7_75t_SL,12.4,1.77,
VSS,5,15.12,225.18,M1,clkbuf_leaf_107_core_clk,BUFx16f_ASAP7_75t_SL,12.2,1.74,
VSS,6,21.17,236.52,M1,clkbuf_leaf_36_core_clk,BUFx12f_ASAP7_75t_SL,11.9,1.71,
VSS,7,25.76,226.80,M1,clkbuf_leaf_3_core_clk,BUFx16f_ASAP7_75t_SL,11.6,1.66,
VSS,8,2.21,216.00,M1,PHY_EDGE_ROW_791_1_Left_930,TAPCELL_ASAP7_75t_L,9.1,1.31,no logic cell within 3 um
VSS,9,12.37,215.46,M1,_053842_,INVx1_ASAP7_75t_R,8.6,1.23,"read at FILL_789_178 (DECAPx10_ASAP7_75t_L), 0.4 um away"
VSS,10,35.61,253.80,M1,_082654_,OA21x2_ASAP7_75t_R,8.6,1.22,"read at FILL_931_619 (FILLERxp5_ASAP7_75t_R), 0.0 um away"

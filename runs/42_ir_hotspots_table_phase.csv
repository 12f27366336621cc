Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,95.36,157.41,M1,clkbuf_leaf_0_core_clk,BUFx12f_ASAP7_75t_SL,8.9,1.27,
VDD,2,168.05,120.15,M1,clkbuf_3_2__f__015348_,BUFx12f_ASAP7_75t_SL,7.7,1.11,
VDD,3,179.50,141.21,M1,u_retire.u_rsp_out.rsp_data[946]$_DFF_P_,SDFHx2_ASAP7_75t_R,7.3,1.04,
VDD,4,173.29,150.93,M1,clkbuf_3_4__f__015348_,BUFx12f_ASAP7_75t_SL,7.1,1.01,
VDD,5,179.28,129.33,M1,clkbuf_leaf_18__015348_,BUFx4_ASAP7_75t_SL,7.0,1.00,"read at FILL_471_3277 (DECAPx2_ASAP7_75t_R), 0.0 um away"
VDD,6,178.71,116.91,M1,clkbuf_leaf_61__015348_,BUFx4_ASAP7_75t_SL,6.9,0.98,
VDD,7,167.51,141.21,M1,spare_41_nand,NAND2x1_ASAP7_75t_R,6.9,0.98,"read at PHY_EDGE_ROW_514_4_Left_3922 (TAPCELL_ASAP7_75t_L), 0.1 um away"
VDD,8,167.99,130.95,M1,_068154_,INVx4_ASAP7_75t_R,6.6,0.95,
VDD,9,129.11,99.63,M1,clkbuf_0__015348_,BUFx24_ASAP7_75t_SL,6.3,0.89,"read at FILL_361_2349 (DECAPx1_ASAP7_75t_R), 0.0 um away"
VDD,10,52.54,133.11,M1,clkbuf_1_0__f_core_clk,BUFx12f_ASAP7_75t_SL,6.1,0.87,
VSS,1,8.07,234.72,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),14.8,2.11,
VSS,2,16.20,250.56,M1,sram_clock_leaf_4,BUFx12f_ASAP7_75t_SL,13.5,1.93,"read at FILL_920_257 (DECAPx2_ASAP7_75t_R), 0.0 um away"
VSS,3,6.02,254.34,M1,u_tlb.mmu_req_valid$_SDFF_PP0_,SDFHx1_ASAP7_75t_R,12.9,1.84,
VSS,4,26.24,251.10,M1,sram_clock_leaf_5,BUFx12f_ASAP7_75t_SL,11.5,1.64,"read at FILL_922_445 (FILLER_ASAP7_75t_R), 0.0 um away"
VSS,5,19.76,235.98,M1,clkbuf_leaf_100_core_clk,BUFx16f_ASAP7_75t_SL,10.9,1.56,
VSS,6,15.66,226.80,M1,_074980_,AO32x1_ASAP7_75t_R,9.7,1.38,
VSS,7,26.41,228.42,M1,_061002_,INVx1_ASAP7_75t_R,9.3,1.33,"read at PHY_EDGE_ROW_837_2_Right_5454 (TAPCELL_ASAP7_75t_L), 0.1 um away"
VSS,8,95.36,157.14,M1,clkbuf_leaf_0_core_clk,BUFx12f_ASAP7_75t_SL,9.3,1.32,
VSS,9,2.21,216.00,M1,PHY_EDGE_ROW_791_1_Left_930,TAPCELL_ASAP7_75t_L,8.5,1.21,no logic cell within 3 um
VSS,10,12.47,216.00,M1,load_slew27733,BUFx5_ASAP7_75t_R,8.1,1.15,"read at FILL_791_184 (DECAPx6_ASAP7_75t_R), 0.4 um away"

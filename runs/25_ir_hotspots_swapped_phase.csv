Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,8.07,235.10,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),15.0,2.14,
VDD,2,5.26,254.07,M1,u_tlb.mmu_req_valid$_SDFF_PP0_,SDFHx1_ASAP7_75t_R,13.7,1.95,
VDD,3,15.88,249.75,M1,sram_clock_leaf_8,BUFx12f_ASAP7_75t_SL,13.4,1.91,
VDD,4,35.05,253.53,M1,clkbuf_leaf_31_core_clk,BUFx12f_ASAP7_75t_SL,12.4,1.78,
VDD,5,17.60,238.41,M1,u_miss_fifo.write_ptr[5]$_SDFFE_PP0P_,SDFHx1_ASAP7_75t_R,12.0,1.71,"read at FILL_874_285 (FILLER_ASAP7_75t_R), 0.0 um away"
VDD,6,24.70,254.61,M1,output34222,BUFx2_ASAP7_75t_R,10.7,1.53,
VDD,7,26.03,244.35,M1,_075268_,XNOR2x2_ASAP7_75t_R,10.4,1.49,"read at FILL_896_437 (DECAPx4_ASAP7_75t_R), 0.0 um away"
VDD,8,15.04,227.61,M1,u_miss_fifo.head_word[10]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,10.4,1.49,
VDD,9,26.41,233.55,M1,u_tlb.g_entry[5].vpn_word[21]$_DFF_P_,SDFHx1_ASAP7_75t_R,10.0,1.43,"read at PHY_EDGE_ROW_856_2_Right_6783 (TAPCELL_ASAP7_75t_L), 0.1 um away"
VDD,10,25.35,223.29,M1,u_tlb.entry_valid[4]$_SDFFE_PP0P_,SDFHx1_ASAP7_75t_R,9.0,1.29,
VSS,1,146.66,129.60,M1,_065660_,OA211x2_ASAP7_75t_R,6.8,0.97,
VSS,2,179.20,118.80,M1,clkbuf_leaf_9__015284_,BUFx4_ASAP7_75t_SL,6.1,0.88,
VSS,3,133.16,129.60,M1,_055670_,OA22x2_ASAP7_75t_R,6.0,0.85,
VSS,4,15.88,249.48,M1,sram_clock_leaf_8,BUFx12f_ASAP7_75t_SL,5.8,0.83,
VSS,5,146.64,145.80,M1,clkbuf_leaf_38__015284_,BUFx4_ASAP7_75t_SL,5.7,0.81,"read at FILL_531_2675 (FILLERxp5_ASAP7_75t_R), 0.0 um away"
VSS,6,146.85,165.78,M1,_072701_,INVx1_ASAP7_75t_L,5.7,0.81,"read at FILL_605_2679 (FILLERxp5_ASAP7_75t_L), 0.0 um away"
VSS,7,178.93,48.60,M1,clkbuf_leaf_29__015284_,BUFx4_ASAP7_75t_SL,5.7,0.81,
VSS,8,181.74,133.38,M1,output34754,BUFx2_ASAP7_75t_R,5.6,0.80,"read at FILL_485_3325 (FILLERxp5_ASAP7_75t_R), 0.0 um away"
VSS,9,133.06,217.62,M1,_058300_,AO221x2_ASAP7_75t_R,5.5,0.79,"read at FILL_798_2421 (DECAPx2_ASAP7_75t_L), 0.0 um away"
VSS,10,181.68,108.54,M1,_052595_,INVx1_ASAP7_75t_R,5.5,0.78,

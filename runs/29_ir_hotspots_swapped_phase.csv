Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,8.07,235.10,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),15.0,2.14,
VDD,2,5.75,254.07,M1,u_tlb.mmu_req_valid$_SDFF_PP0_,SDFHx1_ASAP7_75t_R,13.6,1.94,
VDD,3,15.71,249.75,M1,sram_clock_leaf_8,BUFx12f_ASAP7_75t_SL,13.4,1.91,
VDD,4,25.87,251.37,M1,sram_clock_leaf_9,BUFx12f_ASAP7_75t_SL,12.1,1.73,
VDD,5,17.79,237.87,M1,_061835_,INVx1_ASAP7_75t_R,11.4,1.63,
VDD,6,14.98,226.53,M1,clkbuf_leaf_34_core_clk,BUFx4_ASAP7_75t_SL,11.1,1.59,
VDD,7,26.41,232.47,M1,load_slew43602,BUFx3_ASAP7_75t_SL,9.9,1.41,"read at PHY_EDGE_ROW_852_2_Right_6779 (TAPCELL_ASAP7_75t_L), 0.1 um away"
VDD,8,25.27,222.21,M1,u_tlb.g_entry[0].asid_word[0]$_DFF_P_,SDFHx1_ASAP7_75t_R,8.9,1.27,"read at FILL_814_417 (DECAPx10_ASAP7_75t_R), 0.1 um away"
VDD,9,133.49,154.71,M1,clkbuf_leaf_1_l2_clk,BUFx16f_ASAP7_75t_SL,8.7,1.25,
VDD,10,2.21,214.11,M1,PHY_EDGE_ROW_784_1_Left_923,TAPCELL_ASAP7_75t_L,8.4,1.20,no logic cell within 3 um
VSS,1,51.84,121.50,M1,clkbuf_leaf_22_core_clk,BUFx12f_ASAP7_75t_SL,11.5,1.64,
VSS,2,133.49,154.98,M1,clkbuf_leaf_1_l2_clk,BUFx16f_ASAP7_75t_SL,8.7,1.24,
VSS,3,90.42,120.42,M1,clkbuf_leaf_0_core_clk,BUFx12f_ASAP7_75t_SL,6.8,0.97,"read at FILL_438_1634 (FILLERxp5_ASAP7_75t_R), 0.0 um away"
VSS,4,146.02,120.42,M1,_064027_,OA22x2_ASAP7_75t_R,6.6,0.94,
VSS,5,179.41,120.42,M1,u_retire.u_rsp_out.rsp_data[863]$_DFF_P_,SDFHx1_ASAP7_75t_L,6.4,0.92,
VSS,6,15.71,249.48,M1,sram_clock_leaf_8,BUFx12f_ASAP7_75t_SL,6.3,0.90,
VSS,7,178.01,132.84,M1,u_retire.u_rsp_out.rsp_data[604]$_DFF_P_,SDFHx1_ASAP7_75t_R,6.0,0.86,
VSS,8,168.16,111.78,M1,_067841_,OA331x1_ASAP7_75t_R,5.9,0.85,
VSS,9,133.11,129.06,M1,_068294_,OA211x2_ASAP7_75t_R,5.9,0.84,
VSS,10,90.67,131.76,M1,_070093_,BUFx12f_ASAP7_75t_L,5.9,0.84,

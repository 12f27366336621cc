Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,15.55,249.75,M1,sram_clock_leaf_8,BUFx8_ASAP7_75t_SL,181.2,25.89,
VDD,2,32.69,185.33,M1,u_rmap.g_macro[1].u_sram.u_macro,reverse map 1 (fakeram7_256x32),181.0,25.86,
VDD,3,8.07,235.10,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),180.7,25.81,
VDD,4,24.25,190.89,M1,clkbuf_4_8__f_core_clk,BUFx12f_ASAP7_75t_SL,180.4,25.78,"read at FILL_699_398 (DECAPx10_ASAP7_75t_L), 0.0 um away"
VDD,5,2.21,254.07,M1,output8845,BUFx2_ASAP7_75t_R,179.9,25.70,"read at PHY_EDGE_ROW_932_Left_1868 (TAPCELL_ASAP7_75t_L), 1.9 um away"
VDD,6,13.34,187.11,M1,_096111_,AO32x1_ASAP7_75t_R,179.8,25.68,
VDD,7,21.01,201.69,M1,clkbuf_leaf_94_core_clk,BUFx8_ASAP7_75t_SL,179.5,25.64,
VDD,8,4.05,191.97,M1,FILL_702_24,DECAPx10_ASAP7_75t_L,178.8,25.55,no logic cell within 3 um
VDD,9,21.63,181.17,M1,u_tag_probe.line_link[414]$_SDFFE_PP0P_,SDFHx1_ASAP7_75t_R,178.6,25.51,"read at FILL_662_360 (FILLERxp5_ASAP7_75t_R), 0.0 um away"
VDD,10,11.18,198.99,M1,FILL_728_156,DECAPx10_ASAP7_75t_L,178.4,25.49,no logic cell within 3 um
VSS,1,8.07,234.72,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),170.0,24.29,
VSS,2,2.21,253.80,M1,output8845,BUFx2_ASAP7_75t_R,166.1,23.73,"read at PHY_EDGE_ROW_932_Left_1868 (TAPCELL_ASAP7_75t_L), 2.0 um away"
VSS,3,12.23,254.88,M1,output8859,BUFx2_ASAP7_75t_R,160.4,22.91,
VSS,4,17.39,239.22,M1,_055630_,INVx2_ASAP7_75t_R,151.9,21.70,"read at FILL_877_281 (FILLER_ASAP7_75t_R), 0.0 um away"
VSS,5,20.84,249.48,M1,_066151_,AO32x1_ASAP7_75t_R,151.8,21.68,
VSS,6,16.25,228.96,M1,_066095_,AO32x1_ASAP7_75t_R,149.0,21.29,"read at FILL_840_260 (FILLER_ASAP7_75t_R), 0.0 um away"
VSS,7,25.81,232.74,M1,clkbuf_4_12__f_core_clk,BUFx12f_ASAP7_75t_SL,148.5,21.22,"read at FILL_854_435 (DECAPx2_ASAP7_75t_R), 0.0 um away"
VSS,8,29.32,254.88,M1,_057032_,AND2x2_ASAP7_75t_R,141.4,20.20,
VSS,9,24.84,222.48,M1,u_tlb.entry_vpn[4][2]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,140.1,20.02,"read at FILL_815_409 (DECAPx10_ASAP7_75t_R), 0.0 um away"
VSS,10,7.61,216.00,M1,FILL_791_90,DECAPx10_ASAP7_75t_L,138.9,19.85,no logic cell within 3 um

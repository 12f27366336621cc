Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,8.07,235.10,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),14.9,2.13,
VDD,2,15.71,249.21,M1,sram_clock_leaf_8,BUFx12f_ASAP7_75t_SL,13.1,1.88,
VDD,3,6.43,254.07,M1,output27966,BUFx2_ASAP7_75t_R,13.1,1.87,"read at FILL_932_68 (DECAPx10_ASAP7_75t_L), 0.3 um away"
VDD,4,15.12,224.91,M1,clkbuf_leaf_107_core_clk,BUFx16f_ASAP7_75t_SL,12.0,1.71,
VDD,5,25.87,250.83,M1,sram_clock_leaf_9,BUFx12f_ASAP7_75t_SL,11.9,1.70,
VDD,6,21.17,236.25,M1,clkbuf_leaf_36_core_clk,BUFx12f_ASAP7_75t_SL,11.4,1.63,
VDD,7,25.60,227.07,M1,_074805_,AO221x1_ASAP7_75t_R,11.1,1.59,
VDD,8,56.00,188.19,M1,clkbuf_leaf_2_core_clk,BUFx16f_ASAP7_75t_SL,8.9,1.27,
VDD,9,35.34,254.07,M1,hold36340,BUFx4_ASAP7_75t_R,8.5,1.21,
VDD,10,2.21,214.11,M1,PHY_EDGE_ROW_784_1_Left_923,TAPCELL_ASAP7_75t_L,8.4,1.20,no logic cell within 3 um
VSS,1,133.92,172.80,M1,clkbuf_leaf_0_l2_clk,BUFx12f_ASAP7_75t_SL,7.6,1.09,
VSS,2,146.21,130.68,M1,u_retire.u_rsp_out.rsp_data[834]$_DFF_P_,SDFHx1_ASAP7_75t_L,6.9,0.99,
VSS,3,14.31,249.48,M1,u_miss_fifo.u_sram.u_macro_29199,TIEHIx1_ASAP7_75t_L,6.8,0.98,"read at PHY_EDGE_ROW_915_2_Left_123 (TAPCELL_ASAP7_75t_L), 0.1 um away"
VSS,4,172.34,134.46,M1,_068595_,AO332x1_ASAP7_75t_R,6.5,0.93,
VSS,5,146.10,217.62,M1,sram_clock_leaf_6,BUFx4_ASAP7_75t_SL,6.5,0.92,
VSS,6,133.22,133.92,M1,_067495_,AND2x6_ASAP7_75t_SL,6.2,0.88,
VSS,7,181.82,131.22,M1,rebuffer32044,INVx2_ASAP7_75t_R,6.0,0.85,"read at PHY_EDGE_ROW_477_6_Right_1414 (TAPCELL_ASAP7_75t_L), 0.2 um away"
VSS,8,178.63,120.42,M1,_066353_,AO32x1_ASAP7_75t_L,5.9,0.84,
VSS,9,179.01,144.18,M1,output28541,BUFx3_ASAP7_75t_R,5.8,0.82,
VSS,10,146.61,155.52,M1,_055903_,AO221x1_ASAP7_75t_R,5.6,0.80,

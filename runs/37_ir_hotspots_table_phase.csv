Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,178.55,141.75,M1,_069918_,AO32x1_ASAP7_75t_L,7.5,1.08,"read at FILL_516_3266 (FILLERxp5_ASAP7_75t_R), 0.0 um away"
VDD,2,96.98,148.77,M1,clkbuf_leaf_0_core_clk,BUFx16f_ASAP7_75t_SL,7.1,1.02,
VDD,3,168.37,110.43,M1,clkbuf_0__015348_,BUFx24_ASAP7_75t_SL,7.0,1.01,
VDD,4,178.96,131.49,M1,_068945_,AO32x1_ASAP7_75t_R,6.6,0.94,
VDD,5,178.93,121.23,M1,clkbuf_leaf_64__015348_,BUFx4_ASAP7_75t_SL,6.6,0.94,
VDD,6,181.63,152.01,M1,_053854_,INVx1_ASAP7_75t_SL,6.4,0.91,
VDD,7,167.70,143.37,M1,_065845_,INVx2_ASAP7_75t_R,6.1,0.87,"read at FILL_522_3065 (FILLERxp5_ASAP7_75t_L), 0.0 um away"
VDD,8,167.72,129.87,M1,_065890_,INVx2_ASAP7_75t_R,6.1,0.87,"read at FILL_472_3063 (DECAPx2_ASAP7_75t_L), 0.0 um away"
VDD,9,171.61,153.09,M1,u_retire.u_rsp_out.rsp_data[859]$_DFF_P_,SDFHx2_ASAP7_75t_R,5.9,0.85,"read at FILL_559_3133 (DECAPx4_ASAP7_75t_R), 0.0 um away"
VDD,10,94.85,129.33,M1,_057194_,AO221x2_ASAP7_75t_L,5.9,0.84,
VSS,1,8.07,234.72,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),14.7,2.10,
VSS,2,15.55,250.02,M1,sram_clock_leaf_4,BUFx12f_ASAP7_75t_SL,14.3,2.04,"read at FILL_917_247 (FILLER_ASAP7_75t_R), 0.0 um away"
VSS,3,2.21,254.34,M1,output33430,BUFx2_ASAP7_75t_L,12.6,1.81,"read at PHY_EDGE_ROW_933_Left_1869 (TAPCELL_ASAP7_75t_L), 1.8 um away"
VSS,4,25.70,251.10,M1,clkbuf_leaf_1__015597_,BUFx8_ASAP7_75t_SL,11.8,1.68,
VSS,5,17.87,237.60,M1,_062633_,AO32x1_ASAP7_75t_R,10.9,1.56,
VSS,6,15.50,227.88,M1,load_slew35458,BUFx6f_ASAP7_75t_R,9.6,1.37,"read at FILL_836_236 (DECAPx10_ASAP7_75t_R), 0.6 um away"
VSS,7,26.30,232.20,M1,_060245_,INVx1_ASAP7_75t_R,9.4,1.34,"read at FILL_851_446 (FILLER_ASAP7_75t_L), 0.5 um away"
VSS,8,2.21,216.00,M1,PHY_EDGE_ROW_791_1_Left_930,TAPCELL_ASAP7_75t_L,8.4,1.20,no logic cell within 3 um
VSS,9,23.71,221.94,M1,scan_enable_l1_221,BUFx8_ASAP7_75t_R,8.3,1.18,"read at FILL_814_388 (DECAPx10_ASAP7_75t_R), 0.3 um away"
VSS,10,38.39,253.80,M1,clkbuf_leaf_68_core_clk,BUFx12f_ASAP7_75t_SL,8.2,1.17,

Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,8.07,235.10,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),14.0,2.00,
VDD,2,4.05,254.61,M1,output8102,BUFx2_ASAP7_75t_L,12.4,1.77,"read at FILL_934_24 (DECAPx10_ASAP7_75t_L), 0.0 um away"
VDD,3,15.42,249.75,M1,sram_clock_leaf_8,BUFx4_ASAP7_75t_SL,12.4,1.77,
VDD,4,26.05,250.83,M1,sram_clock_leaf_9,BUFx4_ASAP7_75t_SL,11.5,1.64,
VDD,5,17.20,239.49,M1,u_miss_fifo.write_ptr[5]$_SDFFE_PP0P_,SDFHx1_ASAP7_75t_R,10.7,1.53,
VDD,6,14.88,227.61,M1,hold16001,BUFx2_ASAP7_75t_R,9.9,1.42,
VDD,7,26.16,233.55,M1,hold11161,BUFx4_ASAP7_75t_R,9.5,1.36,
VDD,8,24.46,223.29,M1,_060192_,XOR2x1_ASAP7_75t_R,8.5,1.21,"read at FILL_818_402 (DECAPx10_ASAP7_75t_L), 1.5 um away"
VDD,9,35.51,254.61,M1,input7962,BUFx2_ASAP7_75t_R,8.2,1.17,
VDD,10,16.98,215.19,M1,clkbuf_leaf_153_core_clk,BUFx4_ASAP7_75t_SL,8.1,1.16,
VSS,1,133.38,168.48,M1,clkbuf_1_0__f_l2_clk,BUFx12f_ASAP7_75t_SL,8.0,1.14,
VSS,2,146.77,129.06,M1,_085670_,INVx2_ASAP7_75t_R,6.8,0.97,"read at FILL_469_2677 (FILLER_ASAP7_75t_R), 0.0 um away"
VSS,3,133.00,129.06,M1,rebuffer5571,BUFx3_ASAP7_75t_SL,6.0,0.86,"read at FILL_470_2421 (DECAPx1_ASAP7_75t_L), 0.0 um away"
VSS,4,146.85,83.16,M1,rebuffer2423,BUFx4_ASAP7_75t_R,5.9,0.84,"read at FILL_300_2679 (FILLERxp5_ASAP7_75t_R), 0.0 um away"
VSS,5,51.68,127.44,M1,clkbuf_4_7__f_core_clk,BUFx8_ASAP7_75t_SL,5.9,0.84,
VSS,6,14.55,249.48,M1,hold10215,BUFx4_ASAP7_75t_R,5.7,0.81,
VSS,7,168.02,125.28,M1,rebuffer2211,BUFx3_ASAP7_75t_R,5.3,0.76,"read at FILL_455_3071 (FILLERxp5_ASAP7_75t_L), 0.0 um away"
VSS,8,146.77,180.36,M1,_088123_,OR2x4_ASAP7_75t_R,5.1,0.73,"read at FILL_660_2677 (FILLER_ASAP7_75t_R), 0.0 um away"
VSS,9,146.50,169.56,M1,_088585_,OR2x4_ASAP7_75t_R,5.1,0.73,
VSS,10,179.58,120.42,M1,clkbuf_leaf_54__015284_,BUFx4_ASAP7_75t_SL,5.0,0.71,

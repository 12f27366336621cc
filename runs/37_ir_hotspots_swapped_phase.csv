Rail,Rank,x (um),y (um),Layer,Instance,Cell,Drop (mV),Drop (% of 0.70 V),Note
VDD,1,8.07,235.10,M1,u_miss_fifo.u_sram.u_macro,miss FIFO (fakeregfile_128x64),13.6,1.95,
VDD,2,15.71,250.29,M1,sram_clock_leaf_4,BUFx12f_ASAP7_75t_SL,12.4,1.77,
VDD,3,5.24,254.07,M1,output33440,BUFx2_ASAP7_75t_L,12.2,1.74,"read at FILL_932_46 (DECAPx10_ASAP7_75t_L), 0.5 um away"
VDD,4,25.95,252.99,M1,_075607_,XOR2x2_ASAP7_75t_R,11.0,1.57,
VDD,5,17.82,237.33,M1,u_miss_fifo.head_word[41]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,10.6,1.51,"read at FILL_870_279 (DECAPx10_ASAP7_75t_R), 0.0 um away"
VDD,6,26.24,242.73,M1,u_rmap.g_macro[0].u_sram.u_macro_34530,TIELOx1_ASAP7_75t_L,9.4,1.35,"read at FILL_891_444 (DECAPx1_ASAP7_75t_R), 0.0 um away"
VDD,7,20.09,224.91,M1,clkbuf_leaf_64_core_clk,BUFx8_ASAP7_75t_SL,9.3,1.33,
VDD,8,32.69,230.69,M1,u_rmap.g_macro[0].u_sram.u_macro,reverse map 0 (fakeram7_256x32),8.5,1.22,
VDD,9,38.39,254.07,M1,clkbuf_leaf_68_core_clk,BUFx12f_ASAP7_75t_SL,8.1,1.16,
VDD,10,96.88,148.77,M1,clkbuf_leaf_0_core_clk,BUFx16f_ASAP7_75t_SL,7.8,1.11,"read at FILL_543_1753 (FILLER_ASAP7_75t_R), 0.0 um away"
VSS,1,168.37,110.16,M1,clkbuf_0__015348_,BUFx24_ASAP7_75t_SL,7.6,1.09,
VSS,2,96.98,148.50,M1,clkbuf_leaf_0_core_clk,BUFx16f_ASAP7_75t_SL,6.8,0.97,
VSS,3,172.42,145.26,M1,clkbuf_3_4__f__015348_,BUFx12f_ASAP7_75t_SL,6.7,0.96,"read at FILL_529_3151 (DECAPx1_ASAP7_75t_SL), 0.0 um away"
VSS,4,178.52,132.84,M1,u_retire.u_rsp_out.rsp_data[696]$_DFF_P_,SDFHx2_ASAP7_75t_R,6.6,0.94,
VSS,5,178.93,121.50,M1,clkbuf_leaf_64__015348_,BUFx4_ASAP7_75t_SL,6.4,0.91,
VSS,6,178.47,111.24,M1,clkbuf_leaf_60__015348_,BUFx4_ASAP7_75t_SL,6.3,0.91,"read at FILL_404_3264 (FILLER_ASAP7_75t_R), 0.0 um away"
VSS,7,148.82,87.26,M1,u_data_banks.g_bank[1].u_wide.u_ram,bank 1 (fakeram7_256x256),6.0,0.85,
VSS,8,167.83,124.74,M1,_067606_,INVx2_ASAP7_75t_R,5.9,0.84,"read at FILL_454_3067 (FILLER_ASAP7_75t_R), 0.0 um away"
VSS,9,148.82,175.82,M1,u_data_banks.g_bank[3].u_wide.u_ram,bank 3 (fakeram7_256x256),5.7,0.81,
VSS,10,178.74,157.14,M1,u_retire.u_rsp_out.rsp_data[919]$_DFF_P_,SDFHx2_ASAP7_75t_R,5.6,0.80,

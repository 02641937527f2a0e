item,kind,connections,meaning
write_execute,tap,cell:_23174_/Y,u_regfile.aw_held_q and u_regfile.w_held_q and (not u_regfile.bvalid_q or u_clock_reset.u_axi_output_gate.data_out and axi_bready)
write_word_high_zero,tap,cell:_23175_/Y,not (u_regfile.write_word_q[9] or u_regfile.write_word_q[8] or u_regfile.write_word_q[7] or u_regfile.write_word_q[6])
write_word_middle_zero,tap,cell:_23176_/Y,not (u_regfile.write_word_q[5] or u_regfile.write_word_q[4] or u_regfile.write_word_q[3] or u_regfile.write_word_q[2])
write_word_1_n,tap,register:u_regfile.write_word_q[1]/QN,not u_regfile.write_word_q[1]
write_word_0_n,tap,register:u_regfile.write_word_q[0]/QN,not u_regfile.write_word_q[0]
write_strobe_0_n,tap,register:u_regfile.write_strobe_q[0]/QN,not u_regfile.write_strobe_q[0]
write_data_0_n,tap,register:u_regfile.write_data_q[0]/QN,not u_regfile.write_data_q[0]
write_error,tap,cell:_21173_/Y,u_regfile.write_error_q
read_error,tap,cell:_21172_/Y,u_regfile.read_error_q
bvalid,tap,output:axi_bvalid,u_clock_reset.u_axi_output_gate.data_out and u_regfile.bvalid_q
rvalid,tap,output:axi_rvalid,u_clock_reset.u_axi_output_gate.data_out and u_regfile.rvalid_q
bready,tap,port:axi_bready,axi_bready
rready,tap,port:axi_rready,axi_rready
ar_accept_n,tap,cell:_22577_/Y,not (axi_arvalid and u_clock_reset.u_axi_output_gate.data_out and not u_regfile.rvalid_q)
read_word_low_1_n,tap,cell:_22523_/Y,not (axi_araddr[2] and not axi_araddr[3] and not axi_araddr[4] and not axi_araddr[5])
read_address_high,tap,cell:_22515_/Y,axi_araddr[6] or axi_araddr[7] or axi_araddr[10] or axi_araddr[11]
read_address_8,tap,port:axi_araddr[8],axi_araddr[8]
read_address_9,tap,port:axi_araddr[9],axi_araddr[9]
axi_reset_n,tap,cell:u_clock_reset.u_axi_reset_bypass.u_mux/Y,axi_rst_n if test_mode else u_clock_reset.axi_stage_q[5]
rdata_0_next,tap,register:u_regfile.rdata_q[0]/D,
read_error_next,tap,register:u_regfile.read_error_q/D,
write_upper_n,NAND2,A=write_word_high_zero B=write_word_middle_zero,write word bits 9 to 2 not all zero
write_execute_low_n,NAND2,A=write_execute B=write_word_1_n,
write_status_word,NOR2,A=write_upper_n B=write_execute_low_n,write executing to word 0 or 1
lane_0_set,NOR2,A=write_strobe_0_n B=write_data_0_n,axi_wstrb[0] and axi_wdata[0] held
clear_lane_n,NAND2,A=write_status_word B=lane_0_set,
status_hold,AO22,A1=status A2=clear_lane_n B1=write_word_0_n B2=status,ACCESS_ERROR and no clear
b_accept,AO22,A1=bvalid A2=bready B1=low B2=low,
r_accept,AO22,A1=rvalid A2=rready B1=low B2=low,
status_set,AO22,A1=b_accept A2=write_error B1=read_error B2=r_accept,SLVERR handshake
status_next_n,NOR2,A=status_set B=status_hold,
status_next,INV,A=status_next_n,
status_d,NAND2,A=axi_reset_n B=status_next,inverse of the next ACCESS_ERROR
status,SDFH,D=status_d SE=scan_en SI=chain CLK=gate,ACCESS_ERROR (QN); the flop holds its inverse
read_status_low,NOR2,A=ar_accept_n B=read_word_low_1_n,
read_address_middle_zero,NOR2,A=read_address_high B=read_address_8,
read_status_n,NAND2,A=read_status_low B=read_address_middle_zero,
read_status,NOR2,A=read_status_n B=read_address_9,read of word 1 accepted
rdata_0,AO22,A1=read_status A2=status B1=rdata_0_next B2=high,
read_error_d,AO22,A1=read_error_next A2=read_status_n B1=read_error_next B2=read_address_9,
cell:_34958_/A,cut,write_status_word,leaves: (u_regfile.aw_held_q and u_regfile.w_held_q and (not u_regfile.bvalid_q or u_clock_reset.u_axi_output_gate.data_out and axi_bready)) and not u_regfile.write_word_q[0] and not u_regfile.write_word_q[1] and not u_regfile.write_word_q[2] and not u_regfile.write_word_q[3] and not u_regfile.write_word_q[4] and not u_regfile.write_word_q[5] and not u_regfile.write_word_q[6] and not u_regfile.write_word_q[7] and not u_regfile.write_word_q[8] and not u_regfile.write_word_q[9]
register:u_regfile.rdata_q[0]/D,cut,rdata_0,
register:u_regfile.read_error_q/D,cut,read_error_d,
gate,ICG,ENA=high SE=test_mode CLK=axi_clk,the cluster's clock gate with its enable tied high

unit,clock,nominal_mhz,target_mhz,achieved_mhz,result,lut4,ff,ebr,mult18,path_from,path_to,path_ns,logic_ns,routing_ns,cells
master_rx,clk_lane,102.13,136.17,146.01,met,2500,1292,0,3,u_steps.pending_TRELLIS_FF_Q_2.Q,u_steps.pending_TRELLIS_FF_Q_9.DI,6.85,2.33,4.52,14
master_tx,clk_lane,102.13,136.17,160.85,met,272,152,0,0,status_due_TRELLIS_FF_Q.Q,char_k_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_LSR_Q_TRELLIS_FF_Q_1.DI,6.22,1.84,4.38,8
clock_core,clk_osc,50.00,66.67,194.48,met,308,147,0,0,rst_ctrl_TRELLIS_FF_Q.Q,eth_reset_async_TRELLIS_FF_Q.DI,5.14,0.58,4.57,1
clock_core,clk_lane,102.13,136.17,311.92,met,308,147,0,0,grid.measured_LUT4_C_D_LUT4_Z_D_TRELLIS_FF_Q.CLK,grid.slipped_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q.CE,3.21,1.03,2.18,4
clock_core,clk_char,40.34,53.79,1154.73,met,308,147,0,0,grid.char_toggle_TRELLIS_FF_Q.Q,grid.char_toggle_TRELLIS_FF_Q.DI,0.87,0.58,0.29,1
clock_core,clk_eth_tx,125.00,166.67,1282.05,met,308,147,0,0,eth_reset_sync.stage_TRELLIS_FF_Q.Q,rst_eth_tx_TRELLIS_FF_Q.M,0.78,0.40,0.38,0
downstream_port_0,clk_lane,102.13,136.17,170.91,met,2249,1823,4,0,link.reference_shift_TRELLIS_FF_Q_1.Q,link.timer_TRELLIS_FF_Q_6.CE,5.85,1.48,4.38,6
downstream_port_15,clk_lane,102.13,136.17,154.11,met,2263,1823,4,0,link.in_target_TRELLIS_FF_Q_4.Q,link.current_TRELLIS_FF_Q_2.CE,6.49,2.06,4.43,10
timeslot_builder_0,clk_lane,102.13,136.17,146.71,met,1208,603,8,0,free_words_TRELLIS_FF_Q_8.Q,write_data_TRELLIS_FF_Q_22.CE,6.82,1.66,5.16,7
timeslot_builder_1,clk_lane,102.13,136.17,154.46,met,1207,603,8,0,port_TRELLIS_FF_Q_1.Q,stat_ts_mismatch_TRELLIS_FF_Q_9.DI,6.47,1.66,4.82,7
udp_framer_0,clk_lane,102.13,136.17,163.19,met,1173,697,8,0,packetizer.chunk_TRELLIS_FF_Q_2.Q,packetizer.chunk_TRELLIS_FF_Q_3.DI,6.13,2.58,3.55,18
udp_framer_0,clk_eth_tx,125.00,166.67,187.79,met,1173,697,8,0,sender.position_TRELLIS_FF_Q.Q,sender.at_end_TRELLIS_FF_Q.DI,5.33,1.94,3.38,7
udp_framer_1,clk_lane,102.13,136.17,157.53,met,1171,697,8,0,packetizer.chunk_TRELLIS_FF_Q_1.Q,packetizer.chunk_TRELLIS_FF_Q_2.DI,6.35,2.64,3.71,19
udp_framer_1,clk_eth_tx,125.00,166.67,189.90,met,1171,697,8,0,word_fifo.block_memory.memory.0.1.DOB2,sender.word_second_TRELLIS_FF_Q_5.M,5.27,4.26,1.00,0
eth_mac_0,clk_eth_tx,125.00,166.67,186.08,met,2212,2097,2,0,reply.length_TRELLIS_FF_Q_6.Q,reply.state_TRELLIS_FF_Q.DI,5.37,1.66,3.72,7
eth_mac_0,rgmii_rxc,125.00,166.67,185.60,met,2212,2097,2,0,receiver.ip_sum_TRELLIS_FF_Q_6.Q,receiver.ip_sum_ok_TRELLIS_FF_Q.DI,5.39,2.48,2.91,21
eth_mac_0,clk_ctrl,50.00,66.67,175.72,met,2212,2097,2,0,g_control.tx_payload_fifo.rd_pointer_sync.stage_TRELLIS_FF_Q_13.Q,g_control.control.reply_desc_data_TRELLIS_FF_Q_54.CE,5.69,1.30,4.40,5
eth_mac_1,clk_eth_tx,125.00,166.67,204.58,met,1158,933,0,0,reply.headers.sum_TRELLIS_FF_Q_18.Q,reply.headers.checksum_TRELLIS_FF_Q_1.DI,4.89,2.24,2.65,18
eth_mac_1,rgmii_rxc,125.00,166.67,247.71,met,1158,933,0,0,receiver.byte_held_TRELLIS_FF_Q_2.Q,receiver.differs_TRELLIS_FF_Q.DI,4.04,1.12,2.92,4
sync_gen,clk_lane,102.13,136.17,139.10,met,364,180,0,0,slot_frame_TRELLIS_FF_Q_9.Q,stat_jumps_TRELLIS_FF_Q.CE,7.19,1.66,5.53,7
control_unit,clk_ctrl,50.00,66.67,107.98,met,3301,1777,3,0,updater.page.0.0.DOA11,updater.mismatch_TRELLIS_FF_Q.DI,9.26,5.54,3.72,8
relay_hub,clk_ctrl,50.00,66.67,195.16,met,1034,538,0,0,response_fifo.rd_data_TRELLIS_FF_Q_24.Q,own_status_TRELLIS_FF_Q_1.CE,5.12,1.48,3.65,6
relay_hub,clk_lane,102.13,136.17,198.65,met,1034,538,0,0,current_port_TRELLIS_FF_Q_3.Q,side_response[0]_TRELLIS_FF_Q_89.DI,5.03,1.30,3.74,5

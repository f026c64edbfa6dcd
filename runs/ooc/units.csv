unit,clock,nominal_mhz,target_mhz,achieved_mhz,result,lut4,ff,ebr,mult18,path_from,path_to,path_ns,logic_ns,routing_ns,cells
master_rx,clk_lane,102.13,136.17,141.74,met,2481,1292,0,3,u_messages.char_index_TRELLIS_FF_Q_4.Q,u_messages.assign_base_TRELLIS_FF_Q_9.CE,7.05,2.15,4.91,13
master_tx,clk_lane,102.13,136.17,164.18,met,278,152,0,0,status_active_TRELLIS_FF_Q.Q,u_encoder.block6_LUT4_Z_3_B_TRELLIS_FF_Q.DI,6.09,1.66,4.44,7
clock_core,clk_osc,50.00,66.67,190.22,met,308,147,0,0,steps.step_count_os2_TRELLIS_FF_Q_10.Q,lanes_held_TRELLIS_FF_Q.CE,5.26,1.30,3.96,5
clock_core,clk_lane,102.13,136.17,287.69,met,308,147,0,0,grid.measured_LUT4_C_D_LUT4_Z_D_TRELLIS_FF_Q.CLK,grid.slipped_TRELLIS_FF_Q_DI_LUT4_Z_A_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.CE,3.48,1.34,2.14,4
clock_core,clk_char,40.34,53.79,1154.73,met,308,147,0,0,grid.char_toggle_TRELLIS_FF_Q.Q,grid.char_toggle_TRELLIS_FF_Q.DI,0.87,0.58,0.29,1
clock_core,clk_eth_tx,125.00,166.67,1270.65,met,308,147,0,0,eth_reset_sync.stage_TRELLIS_FF_Q.Q,rst_eth_tx_TRELLIS_FF_Q.M,0.79,0.40,0.39,0
downstream_port_0,clk_lane,102.13,136.17,155.69,met,2288,1827,4,0,decoder.word_TRELLIS_FF_Q_11.Q,upstream.start_delayed_TRELLIS_FF_Q.LSR,6.42,1.76,4.66,6
downstream_port_15,clk_lane,102.13,136.17,152.84,met,2278,1827,4,0,decoder.word_TRELLIS_FF_Q_1.Q,upstream.frag_time_TRELLIS_FF_Q_9.CE,6.54,1.66,4.89,7
timeslot_builder_0,clk_lane,102.13,136.17,157.63,met,1221,603,8,0,free_words_TRELLIS_FF_Q_8.Q,current_TRELLIS_FF_Q.DI,6.34,1.66,4.69,7
timeslot_builder_1,clk_lane,102.13,136.17,149.48,met,1196,603,8,0,slot_number_TRELLIS_FF_Q_19.Q,header_mask_TRELLIS_FF_Q_7.CE,6.69,1.66,5.03,7
udp_framer_0,clk_lane,102.13,136.17,171.59,met,1172,697,8,0,packetizer.remaining_TRELLIS_FF_Q_1.Q,packetizer.chunk_TRELLIS_FF_Q_9.DI,5.83,2.64,3.19,19
udp_framer_0,clk_eth_tx,125.00,166.67,187.79,met,1172,697,8,0,word_fifo.block_memory.memory.0.3.DOB2,sender.word_first_TRELLIS_FF_Q_14.M,5.33,4.26,1.06,0
udp_framer_1,clk_lane,102.13,136.17,161.11,met,1176,697,8,0,packetizer.chunk_TRELLIS_FF_Q_1.Q,packetizer.chunk_TRELLIS_FF_Q_6.DI,6.21,2.64,3.57,19
udp_framer_1,clk_eth_tx,125.00,166.67,180.12,met,1176,697,8,0,word_fifo.rd_gray_TRELLIS_FF_Q_7.Q,word_fifo.block_memory.memory.0.7.CEB,5.55,1.55,4.00,5
eth_mac_0,clk_eth_tx,125.00,166.67,183.39,met,2217,2121,2,0,reply.headers.position_TRELLIS_FF_Q_33.Q,reply.headers.header_byte_TRELLIS_FF_Q_3.DI,5.45,1.66,3.80,7
eth_mac_0,rgmii_rxc,125.00,166.67,191.86,met,2217,2121,2,0,receiver.udp_length_TRELLIS_FF_Q_9.Q,receiver.length_match_TRELLIS_FF_Q.DI,5.21,2.09,3.12,12
eth_mac_0,clk_ctrl,50.00,66.67,155.76,met,2217,2121,2,0,g_control.tx_payload_fifo.rd_pointer_sync.stage_TRELLIS_FF_Q_11.Q,g_control.control.reply_desc_data_TRELLIS_FF_Q_15.CE,6.42,1.48,4.95,6
eth_mac_1,clk_eth_tx,125.00,166.67,200.08,met,1166,934,0,0,reply.headers.sum_TRELLIS_FF_Q_18.Q,reply.headers.checksum_TRELLIS_FF_Q_2.DI,5.00,2.28,2.72,19
eth_mac_1,rgmii_rxc,125.00,166.67,225.78,met,1166,934,0,0,receiver.crc_TRELLIS_FF_Q_9.Q,receiver.crc_TRELLIS_FF_Q_19.DI,4.43,1.30,3.13,5
sync_gen,clk_lane,102.13,136.17,207.68,met,393,192,0,0,g_queue[1].fill_TRELLIS_FF_Q_3.Q,gap_TRELLIS_FF_Q_4.CE,4.82,1.30,3.52,5
control_unit,clk_ctrl,50.00,66.67,105.88,met,3193,1754,3,0,updater.page.0.0.DOB0,updater.mismatch_TRELLIS_FF_Q.DI,9.45,5.52,3.92,7
relay_hub,clk_ctrl,50.00,66.67,214.59,met,1025,538,0,0,request_fifo.wr_gray_TRELLIS_FF_Q_2.Q,wait_ctrl_TRELLIS_FF_Q.LSR,4.66,1.58,3.08,5
relay_hub,clk_lane,102.13,136.17,190.33,met,1025,538,0,0,taken_seen_TRELLIS_FF_Q_13.Q,port_req_tag_TRELLIS_FF_Q_7.CE,5.25,1.30,3.96,5

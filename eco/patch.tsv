#==============================================================================
# patch.tsv : release 1.3 metal-only patch, pin by pin
#==============================================================================
# Each row moves one pin onto a net. A net named eco_* is new; any other net
# is a net of release 1.2. Pins not listed keep their connection.

#------------------------------------------------------------------------------
# Stall event at the sample port (spare_17, spare_44)
#------------------------------------------------------------------------------
# instance                                   pin      net
spare_17_nand2_0                             A        _000592_
spare_17_nand2_0                             B        net22533
spare_17_nand2_0                             Y        eco_stall_run_n
spare_17_nand2_1                             A        net1586
spare_17_nand2_1                             B        net29992
spare_17_nand2_1                             Y        eco_stall_valid_n
spare_17_nor2_0                              A        eco_stall_run_n
spare_17_nor2_0                              B        eco_stall_valid_n
spare_17_nor2_0                              Y        eco_stall_offered
spare_44_inv_0                               A        eco_stall_offered
spare_44_inv_0                               Y        eco_stall_offered_n
spare_44_nor2_0                              A        eco_stall_offered_n
spare_44_nor2_0                              B        net6089
spare_44_nor2_0                              Y        eco_stall_event

#------------------------------------------------------------------------------
# Capture register (spare_17), held until the flag is set
#------------------------------------------------------------------------------
spare_17_nor2_1                              A        eco_stall_capture_n
spare_17_nor2_1                              B        eco_hold_n_6
spare_17_nor2_1                              Y        eco_stall_keep
spare_44_nor2_1                              A        eco_stall_event
spare_44_nor2_1                              B        eco_stall_keep
spare_44_nor2_1                              Y        eco_stall_next_n
spare_44_inv_1                               A        eco_stall_next_n
spare_44_inv_1                               Y        eco_stall_next
spare_17_inv_0                               Y        eco_stall_reset_off
spare_17_flop                                RESET_B  eco_stall_reset_off
spare_17_flop                                D        eco_stall_scan_d
spare_17_flop                                Q        eco_stall_capture
spare_17_flop                                Q_N      eco_stall_capture_n

# Scan: clk chain between despreader stage 1 and the skid register
spare_17_mux2                                A0       eco_stall_next
spare_17_mux2                                A1       u_despreader.g_stage[1].delay_q_q[3][10]
spare_17_mux2                                S        tree_net_52316921
spare_17_mux2                                X        eco_stall_scan_d
u_sample_port.skid_tail_q[11]$_DFFE_PN0P_    SCD      eco_stall_capture

#------------------------------------------------------------------------------
# Capture to the control port, inverted (buffers of five groups)
#------------------------------------------------------------------------------
spare_17_buf                                 A        eco_stall_capture_n
spare_17_buf                                 X        eco_set_n_1
spare_43_buf                                 A        eco_set_n_1
spare_43_buf                                 X        eco_set_n_2
spare_16_buf                                 A        eco_set_n_2
spare_16_buf                                 X        eco_set_n_3
spare_14_buf                                 A        eco_set_n_3
spare_14_buf                                 X        eco_set_n_4
spare_05_buf                                 A        eco_set_n_4
spare_05_buf                                 X        eco_set_n_5

#------------------------------------------------------------------------------
# Flag next state (spare_03, spare_02): set over clear
#------------------------------------------------------------------------------
spare_02_buf                                 A        _005262_
spare_02_buf                                 X        eco_write_6_n
spare_03_nor2_0                              A        _041717_
spare_03_nor2_0                              B        eco_write_6_n
spare_03_nor2_0                              Y        eco_flag_clear
spare_03_nor2_1                              A        eco_flag_far_n
spare_03_nor2_1                              B        eco_flag_clear
spare_03_nor2_1                              Y        eco_flag_keep
spare_03_inv_0                               A        eco_flag_keep
spare_03_inv_0                               Y        eco_flag_keep_n
spare_03_nand2_0                             A        eco_set_n_5
spare_03_nand2_0                             B        eco_flag_keep_n
spare_03_nand2_0                             Y        eco_flag_next
spare_03_buf                                 A        eco_flag_next
spare_03_buf                                 X        eco_flag_next_far

#------------------------------------------------------------------------------
# Flag register (spare_01) on ctl_clk, cleared by the control reset
#------------------------------------------------------------------------------
spare_01_flop                                RESET_B  net29900
spare_01_flop                                D        eco_flag_scan_d
spare_01_flop                                Q        eco_flag
spare_01_flop                                Q_N      eco_flag_n
spare_01_inv_0                               A        eco_flag_n
spare_01_inv_0                               Y        eco_flag_near
spare_01_inv_1                               A        eco_flag_near
spare_01_inv_1                               Y        eco_flag_far_n

# Scan: ctl_clk chain between two NB_X_FRAME bits, with a buffer for
# hold at the fast corner (0.101 ns without it)
spare_01_mux2                                A0       eco_flag_next_far
spare_01_mux2                                A1       u_axi_regs.nb_x_frame_q[4]
spare_01_mux2                                S        tree_net_30916707
spare_01_mux2                                X        eco_flag_scan_d
spare_01_buf                                 A        eco_flag
spare_01_buf                                 X        eco_flag_scan
u_axi_regs.nb_x_frame_q[12]$_SDFFE_PP0P_     SCD      eco_flag_scan

#------------------------------------------------------------------------------
# STATUS read, bit 6 (spare_01)
#------------------------------------------------------------------------------
spare_01_nor2_0                              A        _004209_
spare_01_nor2_0                              B        eco_flag_n
spare_01_nor2_0                              Y        eco_flag_read
spare_01_nand2_0                             A        eco_flag_read
spare_01_nand2_0                             B        _004195_
spare_01_nand2_0                             Y        eco_flag_read_n
spare_01_nand2_1                             A        _004887_
spare_01_nand2_1                             B        eco_flag_read_n
spare_01_nand2_1                             Y        eco_rdata_6
spare_01_nor2_1                              A        eco_rdata_6
spare_01_nor2_1                              Y        eco_rdata_6_n

# The read data inverter of release 1.2 keeps its output wire to the flop
_046960_                                     A        eco_rdata_6_n

#------------------------------------------------------------------------------
# Hold back to the capture (spare_03 and the inverters of five groups)
#------------------------------------------------------------------------------
spare_03_nand2_1                             A        eco_flag_far_n
spare_03_nand2_1                             B        net20837
spare_03_nand2_1                             Y        eco_hold_n_0
spare_03_inv_1                               A        eco_hold_n_0
spare_03_inv_1                               Y        eco_hold_1
spare_05_inv_0                               A        eco_hold_1
spare_05_inv_0                               Y        eco_hold_n_2
spare_14_inv_0                               A        eco_hold_n_2
spare_14_inv_0                               Y        eco_hold_3
spare_16_inv_0                               A        eco_hold_3
spare_16_inv_0                               Y        eco_hold_n_4
spare_43_inv_0                               A        eco_hold_n_4
spare_43_inv_0                               Y        eco_hold_5
spare_43_inv_1                               A        eco_hold_5
spare_43_inv_1                               Y        eco_hold_n_6

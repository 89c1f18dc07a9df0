#==============================================================================
# shift.sdc : EQIC scan shift mode constraints
#==============================================================================

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
# Both clocks come from the tester at 20 MHz in shift
create_clock -name clk     -period 50.000 [get_ports clk]
create_clock -name ctl_clk -period 50.000 [get_ports ctl_clk]

set_clock_latency -source -early -0.150 [get_clocks ctl_clk]
set_clock_latency -source -late   0.150 [get_clocks ctl_clk]

source constraints/common.sdc

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# Shift mode holds the scan controls high
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

#------------------------------------------------------------------------------
# Ports on clk
#------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set clk_inputs  [get_ports {s_samp_data[*] s_samp_valid m_sym_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {s_samp_ready m_sym_i[*] m_sym_q[*] m_sym_code[*] m_sym_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$outside -max 10.000 $clk_inputs
set_input_delay  {*}$outside -min  0.000 $clk_inputs
set_output_delay {*}$outside -max 10.000 $clk_outputs
set_output_delay {*}$outside -min  0.000 $clk_outputs

#------------------------------------------------------------------------------
# Ports on ctl_clk
#------------------------------------------------------------------------------
set outside_ctl [at_mean_arrival ctl_clk]

set ctl_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[7]}]
set ctl_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[7]}]

set_input_delay  {*}$outside_ctl -max 10.000 $ctl_inputs
set_input_delay  {*}$outside_ctl -min  0.000 $ctl_inputs
set_output_delay {*}$outside_ctl -max 10.000 $ctl_outputs
set_output_delay {*}$outside_ctl -min  0.000 $ctl_outputs

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------
# With scan_mode high the synchronizers are bypassed and each reset reaches
# every flop of its domain directly. The tester holds it still while shifting,
# so only a bound on the spread across the die is kept and hold is dropped.
set_max_delay -ignore_clock_latency 20.000 -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

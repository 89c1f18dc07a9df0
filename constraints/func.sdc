#==============================================================================
# func.sdc : EQIC functional mode constraints
#==============================================================================

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
create_clock -name clk     -period  7.270 [get_ports clk]
create_clock -name ctl_clk -period 14.540 [get_ports ctl_clk]

# The divider outside the block may put ctl_clk up to 150 ps either side of
# clk at the ports. The window covers the divider flop's clock-to-output
# spread left after chip-level balancing and keeps hold on the crossings honest.
set_clock_latency -source -early -0.150 [get_clocks ctl_clk]
set_clock_latency -source -late   0.150 [get_clocks ctl_clk]

source constraints/common.sdc

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# Functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# Sample input stream (clk)
#------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 2.900 [get_ports {s_samp_data[*] s_samp_valid}]
set_input_delay  {*}$outside -min 0.000 [get_ports {s_samp_data[*] s_samp_valid}]
set_output_delay {*}$outside -max 2.900 [get_ports s_samp_ready]
set_output_delay {*}$outside -min 0.000 [get_ports s_samp_ready]

#------------------------------------------------------------------------------
# Symbol output stream (clk)
#------------------------------------------------------------------------------
set_output_delay {*}$outside -max 3.600 [get_ports {m_sym_i[*] m_sym_q[*] m_sym_code[*] m_sym_valid}]
set_output_delay {*}$outside -min 0.000 [get_ports {m_sym_i[*] m_sym_q[*] m_sym_code[*] m_sym_valid}]
set_input_delay  {*}$outside -max 3.600 [get_ports m_sym_ready]
set_input_delay  {*}$outside -min 0.000 [get_ports m_sym_ready]

#------------------------------------------------------------------------------
# AXI4-Lite control port (ctl_clk)
#------------------------------------------------------------------------------
set outside_ctl [at_mean_arrival ctl_clk]

set_input_delay  {*}$outside_ctl -max 6.500 [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay  {*}$outside_ctl -min 0.000 [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_output_delay {*}$outside_ctl -max 6.500 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$outside_ctl -min 0.000 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

#------------------------------------------------------------------------------
# Scan ports
#------------------------------------------------------------------------------
# With scan_en low nothing from scan_in is captured and scan_out carries no
# data. The chip holds scan_in still in this mode, and both ends get the
# budget of the sample port so that the chain ends stay timed.
set scan_clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$outside     -max 2.900 $scan_clk_inputs
set_input_delay  {*}$outside     -min 0.000 $scan_clk_inputs
set_output_delay {*}$outside     -max 2.900 $scan_clk_outputs
set_output_delay {*}$outside     -min 0.000 $scan_clk_outputs
set_input_delay  {*}$outside_ctl -max 2.900 [get_ports {scan_in[7]}]
set_input_delay  {*}$outside_ctl -min 0.000 [get_ports {scan_in[7]}]
set_output_delay {*}$outside_ctl -max 2.900 [get_ports {scan_out[7]}]
set_output_delay {*}$outside_ctl -min 0.000 [get_ports {scan_out[7]}]

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------
# Both resets are asynchronous inputs that reach only their two-flop
# synchronizers in this mode. The bound keeps the wire to them short and the
# hold check is dropped because assertion and release are resynchronized.
set_max_delay -ignore_clock_latency 7.270 -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

#==============================================================================
# common.sdc : EQIC constraints shared by every mode
#==============================================================================

#------------------------------------------------------------------------------
# Uncertainty and derates
#------------------------------------------------------------------------------
set_clock_uncertainty -setup 0.220 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

#------------------------------------------------------------------------------
# Port drivers and loads
#------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

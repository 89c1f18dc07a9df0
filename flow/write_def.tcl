#==============================================================================
# write_def.tcl : DEF and netlist of one saved layout stage
#==============================================================================

set stage $::env(LAYOUT_STAGE)
read_db $stage.odb
write_def $stage.def
write_verilog $stage.v

#==============================================================================
# synth.tcl : EQIC synthesis with gatesyn
#==============================================================================
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

#------------------------------------------------------------------------------
# Libraries, slow corner
#------------------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, clock gates come from the RTL
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 8

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
# Lane count of a sizing trial, else the RTL's default
if {[info exists ::env(EQIC_LANES)]} {
    read_rtl -parameter LANES=$::env(EQIC_LANES)
}
read_rtl -top eqic -ignore_assertions {*}$sources

# Registers keep their RTL names and polarity so the sign-off RTL check and
# the slice script can pair them. Constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir constraints -read_dir /opt/signoff constraints/func.sdc

#------------------------------------------------------------------------------
# Build and write
#------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                 > $out_dir/results.rpt
report_cell_usage              > $out_dir/cell_usage.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
write_netlist $out_dir/eqic.v
write_register_record $out_dir/registers.tsv

#==============================================================================
# handoff_views.tcl : EQIC abstract and timing views
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out      $::env(HANDOFF_DIR)
set view     $::env(HANDOFF_VIEW)

set_thread_count 4

set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

#------------------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------------------
# Every layer in use is blocked over the whole block, which leaves TopMetal2
# to the chip
if {$view eq "abstract"} {
    read_db $::env(FINAL_ODB)
    write_abstract_lef -bloat_occupied_layers $out/eqic.lef
    exit
}

#------------------------------------------------------------------------------
# Timing view of one corner
#------------------------------------------------------------------------------
# Only this corner's libraries are loaded, so the clock-to-output delays of
# the view are its own. The port driver is left out of the constraints,
# because the chip's own cells drive these ports.
lassign [dict get $corner_libs $view] cell_lib sram_corner
read_liberty $platform/lib/$cell_lib.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner.lib
read_db $::env(FINAL_ODB)
read_spef $out/eqic_$view.spef

rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out/eqic_$view.spef

# Timer settings that match sign-off
source $::env(VIEW_SETTINGS)

write_timing_model -library_name eqic_$view -cell_name eqic $out/eqic_$view.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

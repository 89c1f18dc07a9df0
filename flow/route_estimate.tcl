#==============================================================================
# route_estimate.tcl : global route of a placed stage for congestion
#==============================================================================

read_db $::env(LAYOUT_STAGE).odb
source [file join [file dirname [info script]] fastroute.tcl]

global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

#==============================================================================
# route_overflow.tcl : global route overflow of a routed database
#==============================================================================

# The signal wires are dropped in this session and every net is routed
# again globally with the flow's layer settings, so that the start and the
# patched layout are measured alike
set_thread_count 8
read_db $::env(ROUTE_DB)
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(FLOW_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(ROUTE_REPORT) -verbose

#==============================================================================
# eco.tcl : EQIC timing and limit repair on the routed database
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(EQIC_ECO_SOURCE)

#------------------------------------------------------------------------------
# Routed design, both corners
#------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(EQIC_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Each corner is extracted with its own rules, as sign-off extracts it
proc extract_corners {} {
    foreach corner {slow fast} {
        set spef $::env(RESULTS_DIR)/eco_$corner.spef
        extract_parasitics -ext_model_file $::env(EQIC_RULES_[string toupper $corner]) -exact
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc worst_slack {corner delay} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

proc report_corners {label} {
    puts [format "eco %s: setup %.3f ns slow, hold %.3f ns fast" $label \
              [worst_slack slow max] [worst_slack fast min]]
    report_tns -digits 3
}

extract_corners
report_corners routed

#------------------------------------------------------------------------------
# Hold at the control port outputs
#------------------------------------------------------------------------------
# The tree stage pads these outputs already; this catches what the routed
# wires took back. Sign-off read the padded s_axi_rdata outputs 2 ps below
# this extraction (run route-17), so they get 10 ps more than the margin.
remove_fillers
global_route -start_incremental
source $::env(EQIC_FLOW_DIR)/port_hold.tcl
pad_port_hold [expr {$::env(ECO_HOLD_MARGIN) + 0.01}]
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

#------------------------------------------------------------------------------
# Repair rounds
#------------------------------------------------------------------------------
# Each round reroutes only the nets it touched and keeps a round only if
# it gained. The rounds extract both corners with the slow corner's rules,
# and the result is then extracted again for each corner alone. Sign-off
# reads the worst endpoints 0.08 ns better than this extraction (runs
# route-16 and route-17), so a margin of 0.07 ns keeps the 0.15 ns that
# sign-off read on release 1.0.
set setup_margin 0.07

# Hold is repaired before routing; the routed extraction reads 37 of
# 16,416 near endpoints below the margin (run route-19). Only those get
# cells here, aimed 40 ps past the margin for the change of extraction
# that follows. The default repair also padded ends that met the margin,
# 1,073 cells where 48 ends missed.
set rcx_args [list -ext_model_file $::env(EQIC_RULES_SLOW) -exact]

# The repair weighs area against period. Cell area counts for little here
# (63% of the core in use), so each 1% of period may cost up to 20% of the
# area of the cells it changes.
set_opt_config -area_per_period 20
repair_routed_timing -rounds 3 -more_rounds \
    -setup_margin $setup_margin -hold_margin $::env(ECO_HOLD_MARGIN) \
    -hold_args {-hold_missed_only -hold_beyond 0.04} \
    -extract_args $rcx_args \
    -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

#------------------------------------------------------------------------------
# Hold at the fast corner on its own extraction
#------------------------------------------------------------------------------
# The rounds above timed the fast corner on slow-corner wires. Endpoints
# that miss hold on the fast corner's own wires get delay cells here.
extract_corners
report_corners repaired
for {set round 0} {$round < 2 && [worst_slack fast min] < $::env(ECO_HOLD_MARGIN)} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -hold_beyond 0.04
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    extract_corners
    report_corners "hold round [expr {$round + 1}]"
}

#------------------------------------------------------------------------------
# Slew and load of the nets that the constraints hold constant
#------------------------------------------------------------------------------
# scan_mode is held by case analysis, so its nets carry no edge here and
# no repair above saw their slew, while sign-off reads every net. They are
# repaired once with the case analysis lifted, for slew and load alone.
unset_case_analysis [get_ports scan_mode]
extract_corners
remove_fillers
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
set_case_analysis 0 [get_ports scan_mode]
extract_corners
report_corners "constant nets repaired"

#------------------------------------------------------------------------------
# Decap and fill cells, then the final route
#------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
set markers [finish_route]
set wiring_faults [check_wiring]
check_antennas
check_placement -verbose
puts "eco: $markers router markers and $wiring_faults wiring faults left"

#------------------------------------------------------------------------------
# Result
#------------------------------------------------------------------------------
extract_corners
report_corners final
report_checks -path_delay min -to [get_ports -filter "direction == output" s_axi_*] -corner fast -format end -group_path_count 5

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

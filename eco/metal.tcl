#==============================================================================
# metal.tcl : release 1.3 patch on the routed release 1.2 database
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

#------------------------------------------------------------------------------
# Release 1.2 database
#------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Patch rows
#------------------------------------------------------------------------------
set rows {}
set handle [open $::env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        error "patch row is not instance, pin and net: $line"
    }
    lappend rows $line
}
close $handle
puts "patch: [llength $rows] pins"

# Every cell stays where it is
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}

#------------------------------------------------------------------------------
# Reconnect the spares
#------------------------------------------------------------------------------
# The database refuses to move a pin of a dont_touch instance or a pin on a
# dont_touch net, so both are lifted for the pins that move and set again
# afterwards.
set touched [dict create]
set extended [dict create]
set lifted {}

# Metal5 and the layers above stay as in release 1.2: the touched nets
# are routed on Metal2 to Metal4
set_routing_layers -signal Metal2-Metal4
global_route -start_incremental

foreach row $rows {
    lassign $row inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch names no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch names no pin $inst_name/$pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "patch names no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend lifted $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend lifted $old
        }
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    if {[string match eco_* $net_name]} {
        dict set touched [$net getName] $net
    } else {
        dict set extended [$net getName] $net
    }
}

set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "patch: [dict size $touched] nets rerouted, $rerouted of them routed before"
puts "patch: [dict size $extended] nets of release 1.2 keep their wires and gain a branch"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt

#------------------------------------------------------------------------------
# Route
#------------------------------------------------------------------------------
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_metal.rpt
check_antennas

foreach object $lifted {
    $object setDoNotTouch 1
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

#------------------------------------------------------------------------------
# Timing of the patch, each corner on its own extraction
#------------------------------------------------------------------------------
set eco_nets [get_nets eco_*]
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env(EQIC_RULES_[string toupper $corner]) -exact
    set spef $::env(RESULTS_DIR)/metal_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
}
foreach corner {slow fast} {
    set setup [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0]
    set hold  [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    puts [format "metal %s: setup %.3f ns, hold %.3f ns" $corner \
              [get_property $setup slack] [get_property $hold slack]]
    report_checks -path_delay max -through $eco_nets -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -through $eco_nets -corner $corner -group_path_count 5 -format end
}
report_checks -path_delay min -through $eco_nets -corner fast -group_path_count 3 -fields {slew cap}
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

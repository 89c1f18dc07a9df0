#==============================================================================
# stage_paths.tcl : worst setup paths and added cells of one saved stage
#==============================================================================
# LAYOUT_STAGE   database of the stage, without .odb
# STAGE_WIRES    placement, global_route or extract
# STAGE_TREE     1 once the clock tree is built
# STAGE_SDC      constraints to read
# STAGE_OUT      report file
# EQIC_RULES_SLOW, EQIC_RULES_FAST  extraction rules of each corner (extract)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_STAGE).odb
set wires $::env(STAGE_WIRES)
set tree  $::env(STAGE_TREE)
if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {$tree} { set_propagated_clock [all_clocks] }

switch $wires {
    placement     { estimate_parasitics -placement }
    global_route  { estimate_parasitics -global_routing }
    extract {
        foreach corner {slow fast} {
            set rules $::env(EQIC_RULES_[string toupper $corner])
            extract_parasitics -ext_model_file $rules
            set spef [file rootname $::env(STAGE_OUT)]_$corner.spef
            write_spef $spef
            read_spef -corner $corner $spef
        }
    }
    default { error "STAGE_WIRES must be placement, global_route or extract" }
}

set out [open $::env(STAGE_OUT) w]
puts $out "stage [file tail $::env(LAYOUT_STAGE)] wires $wires"
proc worst_slack {corner delay} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}
puts $out [format "setup_slow %.3f" [worst_slack slow max]]
puts $out [format "hold_fast %.3f" [worst_slack fast min]]
set tns 0.0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
}
puts $out [format "tns_slow %.3f" $tns]

#------------------------------------------------------------------------------
# Endpoints within 1 ns of failing at the slow corner
#------------------------------------------------------------------------------
# Each line: slack, endpoint, startpoint and, for the 50 worst, the data
# arrival split into cell and wire delay and the slowest edge on the path
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 1.0 -sort_by_slack]
set index 0
foreach path $paths {
    set cells 0.0
    set nets 0.0
    set slowest 0.0
    if {$index < 50} {
        set last ""
        foreach arrival [get_property $path points] {
            set pin [get_property $arrival pin]
            set time [get_property $arrival arrival]
            set slew [get_property $pin slew_max]
            if {$slew > $slowest} { set slowest $slew }
            if {$last ne ""} {
                set step [expr {$time - $last}]
                if {[get_property $pin direction] eq "output"} {
                    set cells [expr {$cells + $step}]
                } else {
                    set nets [expr {$nets + $step}]
                }
            }
            set last $time
        }
    }
    puts $out [format "path %.3f %s %s cells %.3f wires %.3f slew %.3f" \
                   [get_property $path slack] \
                   [get_full_name [get_property $path endpoint]] \
                   [get_full_name [get_property $path startpoint]] \
                   $cells $nets $slowest]
    incr index
}

#------------------------------------------------------------------------------
# Hold endpoints within 0.4 ns of failing at either corner
#------------------------------------------------------------------------------
# Each line: endpoint, hold slack at the fast and at the slow corner. The
# drift of these between stages sets the flow's hold margin.
set hold [dict create]
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.4] {
        dict set hold [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
}
dict for {endpoint slacks} $hold {
    set fast [expr {[dict exists $slacks fast] ? [format %.4f [dict get $slacks fast]] : "-"}]
    set slow [expr {[dict exists $slacks slow] ? [format %.4f [dict get $slacks slow]] : "-"}]
    puts $out "hold $endpoint $fast $slow"
}

#------------------------------------------------------------------------------
# Cells by the step that adds them
#------------------------------------------------------------------------------
set kinds {logic tree hold_delay repair antenna tap fill}
foreach kind $kinds { set count($kind) 0; set area($kind) 0.0 }
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    set cell [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *antenna* $cell]} {
        set kind antenna
    } elseif {[string match *fill* $cell] || [string match *decap* $cell]} {
        set kind fill
    } elseif {[string match *tap* $cell]} {
        set kind tap
    } elseif {[regexp {^(clkbuf|clkload|ctl_clk_pad)} $name]} {
        set kind tree
    } elseif {[string match *dlygate* $cell] || [regexp {^(hold|port_hold)} $name]} {
        set kind hold_delay
    } elseif {[regexp {^(rebuffer|fanout|load_slew|max_|wire|split|tree_|input|output|gate|clone)} $name]} {
        set kind repair
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $size}]
}
foreach kind $kinds {
    puts $out [format "cells %s %d %.0f" $kind $count($kind) $area($kind)]
}
close $out

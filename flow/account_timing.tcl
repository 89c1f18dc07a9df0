#==============================================================================
# account_timing.tcl : hold endpoints and clk tree of a routed database
#==============================================================================
# LAYOUT_STAGE   routed database, without .odb, beside the SPEF of each
#                corner (LAYOUT_STAGE_slow.spef, _fast.spef)
# STAGE_SDC      constraints to read
# CORNERS        the one corner to time, slow or fast
# ACCOUNT_OUT    prefix of the tables to write
# ACCOUNT_HOLD   0 to leave out the hold endpoints

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] account_kinds.tcl]
set stage $::env(LAYOUT_STAGE)
read_db $stage.odb
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
# One corner a session, so that the arrival of a pin is that corner's
set corner $::env(CORNERS)
read_spef ${stage}_$corner.spef
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {name} { return [string map {\\ {}} $name] }

proc inst_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    return [cell_kind [plain [$inst getName]] [$master getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Sinks of a net as pairs of kind (iterm or port) and object
proc net_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} { return $sinks }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [list iterm $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { lappend sinks [list port $bterm] }
    }
    return $sinks
}

proc centre_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

#------------------------------------------------------------------------------
# Hold endpoints
#------------------------------------------------------------------------------
# Each hold-delay cell is charged to the endpoint of the worst hold path
# through it. Every endpoint so found is then timed for hold on its own,
# with the derates of the constraints.
proc hold_figures {path} {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]

    # Delay of the hold-delay cells on the path
    set added 0.0
    set last ""
    foreach point $points {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$last ne "" && [get_property $pin direction] eq "output"} {
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin ne "NULL" && [inst_kind [$db_pin getInst]] eq "hold_delay"} {
                set added [expr {$added + $time - $last}]
            }
        }
        set last $time
    }

    # Launch clock at the clock pin of the flop or SRAM that starts the path
    set launch ""
    set db_start [sta::sta_to_db_pin $start]
    if {$db_start ne "NULL"} {
        foreach iterm [[$db_start getInst] getITerms] {
            set pin [sta::db_to_sta_pin $iterm]
            if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
                set launch [format %.4f [get_property $pin arrival_min_rise]]
                break
            }
        }
    }
    return [format "%.4f\t%.4f\t%.4f\t%s\t%.4f\t%.4f\t%s" [get_property $path slack] \
                [expr {[$path margin] * 1e9}] [expr {[$path target_clk_delay] * 1e9}] \
                $launch [expr {[$path check_crpr] * 1e9}] $added [get_full_name $start]]
}

if {![info exists ::env(ACCOUNT_HOLD)] || $::env(ACCOUNT_HOLD)} {
    set cells [open $::env(ACCOUNT_OUT)_hold_cells_$corner.tsv w]
    puts $cells "cell\tmaster\tx_um\ty_um\tend\tslack"
    set targets [dict create]
    foreach inst [$block getInsts] {
        if {[inst_kind $inst] ne "hold_delay"} continue
        lassign [centre_um $inst] x y
        set line [format "%s\t%s\t%.3f\t%.3f" [plain [$inst getName]] [[$inst getMaster] getName] $x $y]
        set paths [find_timing_paths -path_delay min -through [sta::db_to_sta_pin [output_iterm $inst]]]
        if {![llength $paths]} {
            puts $cells "$line\tuntimed\t"
            continue
        }
        set path [lindex $paths 0]
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        dict set targets $name $end
        puts $cells [format "%s\t%s\t%.4f" $line $name [get_property $path slack]]
    }
    close $cells

    set ends [open $::env(ACCOUNT_OUT)_hold_ends_$corner.tsv w]
    puts $ends "end\tslack\tlibrary_hold\tcapture_clock\tlaunch_clock\tcrpr\thold_cells_delay\tstart"
    dict for {name end} $targets {
        set paths [find_timing_paths -path_delay min -to $end]
        puts $ends "$name\t[hold_figures [lindex $paths 0]]"
    }
    close $ends
    puts "account timing: [dict size $targets] hold endpoints"
}

#------------------------------------------------------------------------------
# Port registers
#------------------------------------------------------------------------------
# Registers that capture from a data input or launch to a data output; the
# clock, reset and scan ports are left out
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|rst_n|ctl_rst_n)} [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} { lappend data_outputs $port }
}
set registers [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    dict set registers [get_full_name [get_property [get_property $path endpoint] instance]] in
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_property [get_property $path startpoint] instance]] out
}
set out [open $::env(ACCOUNT_OUT)_port_registers_$corner.tsv w]
puts $out "instance\tside"
dict for {name side} $registers { puts $out "$name\t$side" }
close $out

#------------------------------------------------------------------------------
# Tree of clk
#------------------------------------------------------------------------------
# The tree is walked from the clk port through buffers, inverters and clock
# gates to the clock pins of flops and SRAMs. Arrivals are taken without
# the derates of the constraints, as sign-off gives the insertion delay.
# The edge read at each pin follows the inverters passed.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc arrival {pin parity} {
    set edge [expr {$parity ? "fall" : "rise"}]
    return [expr {[get_property $pin arrival_max_$edge] * 1.0}]
}

proc net_length_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set cells [open $::env(ACCOUNT_OUT)_clock_cells_$corner.tsv w]
set sinks [open $::env(ACCOUNT_OUT)_clock_sinks_$corner.tsv w]
puts $cells "cell\tmaster\tkind\tparent\tlevel\tx_um\ty_um\tin_arrival\tout_arrival\tfanout\tnet_um"
puts $sinks "pin\tmaster\tparent\tlevel\tx_um\ty_um\tarrival"
puts $cells [format "clk\tport\tport\t\t0\t%.3f\t%.3f\t0.0\t0.0\t%d\t%.1f" \
                 [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}] \
                 [llength [net_sinks [$port getNet]]] [net_length_um [$port getNet]]]

set queue [list [list [$port getNet] clk 0 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net parent level parity
    set queue [lrange $queue 1 end]
    foreach sink [net_sinks $net] {
        lassign $sink type iterm
        if {$type eq "port"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [sta::db_to_sta_pin $iterm]
        lassign [centre_um $inst] x y
        set passes [expr {![[$inst getMaster] isBlock] && ![regexp {^sg13g2_(s?df|dl[hl]|sdl)} $master]}]
        if {!$passes} {
            puts $sinks [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.4f" [iterm_name $iterm] $master $parent \
                             $level $x $y [arrival $pin $parity]]
            continue
        }
        set out [output_iterm $inst]
        set out_parity [expr {$parity ^ [regexp {^sg13g2_inv_} $master]}]
        set out_net [$out getNet]
        set name [plain [$inst getName]]
        puts $cells [format "%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.4f\t%.4f\t%d\t%.1f" $name $master \
                         [inst_kind $inst] $parent [expr {$level + 1}] $x $y [arrival $pin $parity] \
                         [arrival [sta::db_to_sta_pin $out] $out_parity] \
                         [llength [net_sinks $out_net]] [net_length_um $out_net]]
        lappend queue [list $out_net $name [expr {$level + 1}] $out_parity]
    }
}
close $cells
close $sinks
puts "account timing: clk tree written"

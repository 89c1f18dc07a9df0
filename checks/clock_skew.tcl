#==============================================================================
# clock_skew.tcl : clock arrivals, crossings and port registers
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(CORNER)
set layout   $::env(CLOCK_DB)
set failures {}

# The two trees' insertion delays at the crossing registers may differ by
# this much. The difference adds to the 150 ps that the SDC already allows
# the divider outside, and together they stay within the 300 ps window that
# sign-off gives port registers around the mean arrival.
set crossing_limit [expr {[info exists ::env(CROSSING_LIMIT_NS)] ? $::env(CROSSING_LIMIT_NS) : 0.150}]

# Port registers lie within 2% of the period or 300 ps of the mean arrival,
# whichever is wider
set port_share  0.02
set port_window 0.300

#------------------------------------------------------------------------------
# Design at one corner
#------------------------------------------------------------------------------
switch $corner {
    slow { set cells sg13g2_stdcell_slow_1p08V_125C; set macros slow_1p08V_125C }
    fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set macros fast_1p32V_m55C }
    default { puts "FAIL unknown corner $corner"; exit 1 }
}
if {![file exists $layout]} {
    puts "FAIL no layout database $layout"
    exit 1
}

read_liberty $platform/lib/$cells.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$macros.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$macros.lib
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    read_def $layout
}
read_sdc constraints/func.sdc

# Arrivals are taken on the chip alone: no derates, and no source latency
# of the divider outside
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

source flow/rc_corners.tcl
# The RC script loops over the corners in a variable of the same name
set corner $::env(CORNER)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

#------------------------------------------------------------------------------
# Clock arrival at every register
#------------------------------------------------------------------------------
proc summary {values} {
    set count [llength $values]
    if {!$count} { return {0 0 0 0} }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set sorted [lsort -real $values]
    return [list $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end]]
}

set arrival [dict create]
set clock_of [dict create]
set period [dict create]
puts "corner $corner, layout $layout"
puts [format "%-8s %7s %7s %9s %9s %9s %9s" clock flops macros min_ns mean_ns max_ns skew_ns]
foreach clock {clk ctl_clk} {
    dict set period $clock [get_property [get_clocks $clock] period]
    set flop_arrivals {}
    set macro_count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_full_name [get_cells -of_objects $pin]]
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || ![string is double $value]} {
            lappend failures "no clock arrival at [get_full_name $pin]"
            continue
        }
        dict set arrival $inst $value
        dict set clock_of $inst $clock
        if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr macro_count
        } else {
            lappend flop_arrivals $value
        }
    }
    lassign [summary $flop_arrivals] count low mean high
    if {!$count} {
        lappend failures "$clock reaches no register"
        continue
    }
    dict set mean_of $clock $mean
    puts [format "%-8s %7d %7d %9.3f %9.3f %9.3f %9.3f" $clock $count $macro_count $low $mean $high [expr {$high - $low}]]
}

#------------------------------------------------------------------------------
# Crossing registers
#------------------------------------------------------------------------------
set crossing [dict create clk {} ctl_clk {}]
foreach {launch capture} {clk ctl_clk ctl_clk clk} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                   -path_delay max -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint]
    foreach path $paths {
        set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set end   [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        if {[dict exists $clock_of $start] && [dict get $clock_of $start] eq $launch} {
            dict set crossing $launch $start 1
        }
        if {[dict exists $clock_of $end] && [dict get $clock_of $end] eq $capture} {
            dict set crossing $capture $end 1
        }
    }
}

set crossing_mean [dict create]
foreach clock {clk ctl_clk} {
    set values {}
    foreach inst [dict keys [dict get $crossing $clock]] {
        lappend values [dict get $arrival $inst]
    }
    lassign [summary $values] count low mean high
    if {!$count} {
        lappend failures "no $clock register sits on a crossing path"
        continue
    }
    dict set crossing_mean $clock $mean
    puts [format "crossing registers on %-8s %5d, arrival %.3f to %.3f ns, mean %.3f ns" $clock $count $low $high $mean]
}
if {[dict size $crossing_mean] == 2} {
    set difference [expr {[dict get $crossing_mean ctl_clk] - [dict get $crossing_mean clk]}]
    puts [format "crossing insertion difference ctl_clk - clk: %.3f ns (limit %.3f)" $difference $crossing_limit]
    if {abs($difference) > $crossing_limit} {
        lappend failures [format "ctl_clk and clk insertion delays differ by %.3f ns at the crossing registers, above %.3f" \
                              $difference $crossing_limit]
    }
}

#------------------------------------------------------------------------------
# Port registers
#------------------------------------------------------------------------------
# Registers on the data ports of both streams and of the control port
set inputs  [get_ports {s_samp_data[*] s_samp_valid m_sym_ready s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*]
                        s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set outputs [get_ports {s_samp_ready m_sym_i[*] m_sym_q[*] m_sym_code[*] m_sym_valid s_axi_awready s_axi_wready
                        s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrival $inst]} { dict set port_registers $inst 1 }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    set inst [get_full_name $cell]
    if {[dict exists $arrival $inst]} { dict set port_registers $inst 1 }
}

foreach clock {clk ctl_clk} {
    if {![dict exists $mean_of $clock]} continue
    set mean [dict get $mean_of $clock]
    set window [expr {max($port_share * [dict get $period $clock], $port_window)}]
    set offsets {}
    set outside 0
    foreach inst [dict keys $port_registers] {
        if {[dict get $clock_of $inst] ne $clock} continue
        set offset [expr {[dict get $arrival $inst] - $mean}]
        lappend offsets $offset
        if {abs($offset) > $window} {
            incr outside
            if {$outside <= 10} {
                puts [format "  %s lies %+.3f ns from the mean" $inst $offset]
            }
        }
    }
    lassign [summary $offsets] count low average high
    if {!$count} {
        lappend failures "no port register on $clock"
        continue
    }
    puts [format "port registers on %-8s %5d, %+.3f to %+.3f ns around the mean %.3f ns (window %.3f)" \
              $clock $count $low $high $mean $window]
    if {$outside} {
        lappend failures [format "%d port registers on %s lie outside %.3f ns of the mean arrival" $outside $clock $window]
    }
}

#------------------------------------------------------------------------------
# Utilization
#------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
          [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "FAIL clock skew at the $corner corner"
    exit 1
}
puts "PASS clock skew at the $corner corner"

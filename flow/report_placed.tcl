#==============================================================================
# report_placed.tcl : EQIC checks and timing of a placed stage
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set mode     $::env(CHECK_MODE)
set reports  $::env(REPORT_DIR)
set failures {}
file mkdir $reports

#------------------------------------------------------------------------------
# Design, slow corner
#------------------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(LAYOUT_STAGE).odb

#------------------------------------------------------------------------------
# Constraints that match nothing
#------------------------------------------------------------------------------
# Each object query of the SDC is wrapped so that an empty answer is
# recorded. Queries with -quiet are the timer's own, which commands such as
# set_max_transition make to find what kind of object they were given (the
# design, for [current_design]); the SDC itself asks none with -quiet.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename checked_$query $query
}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

source flow/rc_corners.tcl
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Unconstrained endpoints
#------------------------------------------------------------------------------
# The timer lists endpoints without a clocked check. Those that a
# set_max_delay covers (the resets into their synchronizers) are timed all
# the same and are dropped from the list.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $setup_text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object] || ![llength [find_timing_paths -to $object -path_delay max]]} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    set handle [open $reports/unconstrained_$mode.rpt w]
    puts $handle [join $unconstrained "\n"]
    close $handle
    lappend failures "[llength $unconstrained] unconstrained endpoints, see $reports/unconstrained_$mode.rpt"
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macro_boxes]} {
    lappend failures "no macros found"
}

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_supply < 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
            incr open_supply
        }
    }
}
if {$open_supply >= 10} {
    lappend failures "$open_supply supply pins unconnected in all"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
        lappend failures "supply net $net is not connected throughout: $message"
    }
}

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------
# Every spare but the flop keeps dont_touch, so that no repair removes or
# sizes it. A dont_touch flop would stop the tree builder.
set spare_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spare_cells
    set is_flop [string match *_flop $name]
    if {[$inst isDoNotTouch] == $is_flop} {
        lappend failures "spare $name [expr {$is_flop ? "has" : "lacks"}] dont_touch"
    }
}
if {!$spare_cells} {
    lappend failures "no spare cells found"
}

#------------------------------------------------------------------------------
# Timing
#------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/setup_$mode.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_$mode.rpt
report_worst_slack -max -digits 3 > $reports/summary_$mode.rpt
report_worst_slack -min -digits 3 >> $reports/summary_$mode.rpt
report_tns -digits 3 >> $reports/summary_$mode.rpt
report_design_area >> $reports/summary_$mode.rpt

puts "check: $mode setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"
foreach failure $failures {
    puts "check: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "check: $mode passed"

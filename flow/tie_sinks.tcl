#==============================================================================
# tie_sinks.tcl : a tie cell beside every pin that a repeater tree held
#==============================================================================

# The flow sources this file inside a procedure
global tie_masters

# Placement repair spreads the tie cells of synthesis and removes the
# buffers behind them, but leaves trees that hold inverters. Such a tree
# is a constant net of long wires and weak cells, whose edges sign-off
# reads at over 1 ns against the 0.64 ns limit. Each of its pins gets a
# tie cell of its own value beside it, and the tree goes.
set block [ord::get_db_block]
set tie_masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] \
                             0 [[ord::get_db] findMaster sg13g2_tielo]]
set tie_pins    [dict create 1 L_HI 0 L_LO]

proc tie_value {inst} {
    set name [[$inst getMaster] getName]
    if {$name eq "sg13g2_tiehi"} { return 1 }
    if {$name eq "sg13g2_tielo"} { return 0 }
    return ""
}

proc is_repeater_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Repeaters below a net, and every other load with the value it sees
proc constant_walk {net value repeaters_name sinks_name} {
    upvar 1 $repeaters_name repeaters $sinks_name sinks
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater_cell $inst]} {
            lappend repeaters $inst
            set next [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? 1 - $value : $value}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    uplevel 1 [list constant_walk [$out getNet] $next $repeaters_name $sinks_name]
                }
            }
        } else {
            lappend sinks [list $iterm $value]
        }
    }
}

# The spare groups keep their tie cells. Their spare buffers and inverters
# would otherwise be taken for a repeater tree behind the tie and removed.
set ties {}
foreach inst [$block getInsts] {
    if {[string match {spare_*} [$inst getName]]} continue
    if {[tie_value $inst] ne ""} { lappend ties $inst }
}

set trees 0
set tied 0
set removed 0
foreach tie $ties {
    set value [tie_value $tie]
    set out [$tie findITerm [dict get $tie_pins $value]]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set held 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_repeater_cell [$iterm getInst]]} { set held 1 }
    }
    if {!$held} continue

    set repeaters {}
    set sinks {}
    constant_walk $net $value repeaters sinks
    foreach entry $sinks {
        [lindex $entry 0] disconnect
    }
    foreach inst $repeaters {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set inner [$iterm getNet]
                $iterm disconnect
                if {![llength [$inner getITerms]] && ![llength [$inner getBTerms]]} {
                    odb::dbNet_destroy $inner
                }
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    foreach entry $sinks {
        lassign $entry iterm sink_value
        set name "tie_sink_$tied"
        set cell [odb::dbInst_create $block [dict get $tie_masters $sink_value] $name]
        set tie_net [odb::dbNet_create $block "${name}_net"]
        [$cell findITerm [dict get $tie_pins $sink_value]] connect $tie_net
        $iterm connect $tie_net
        lassign [$iterm getAvgXY] ok x y
        $cell setLocation [expr {round($x)}] [expr {round($y)}]
        $cell setPlacementStatus PLACED
        incr tied
    }
    # The tie keeps its net if other pins remain on it
    if {![llength [$net getITerms]] || [llength [$net getITerms]] == 1} {
        $out disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $tie
    }
    incr trees
}
global_connect
puts "tie sinks: $trees repeater trees behind tie cells, $removed repeaters removed, $tied tie cells added"

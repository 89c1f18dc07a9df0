#==============================================================================
# place_gates.tcl : EQIC clock gates beside their banks
#==============================================================================

# The flow sources this file inside a procedure, after global placement.
# The placer pulls a gate towards the logic of its enable, and a gate left
# there clocks its bank from far away: six gates of the first gated layout
# stood 110 to 440 um from their flops (run route-25). Each gate goes to the
# centroid of the flops that it clocks, and detailed placement legalizes it.

set block [ord::get_db_block]
set moved 0
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]

proc gate_sinks {net depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && $depth < 8} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[gate_sinks [$out getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_slgcp_} [[$inst getMaster] getName]]} continue
    set gclk NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "GCLK"} { set gclk [$iterm getNet] }
    }
    if {$gclk eq "NULL"} {
        error "clock gate [$inst getName] drives no net"
    }
    set sinks [gate_sinks $gclk 0]
    if {[llength $sinks] == 0} {
        error "clock gate [$inst getName] clocks nothing"
    }
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
        set box [$sink getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set n [llength $sinks]
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set x [expr {round($sx / $n - $w / 2.0)}]
    set y [expr {round($sy / $n - $h / 2.0)}]
    set dx [expr {($x - [$box xMin]) / double($dbu)}]
    set dy [expr {($y - [$box yMin]) / double($dbu)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance > $farthest} { set farthest $distance }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}

puts [format "place_gates: %d clock gates moved to the centroid of their flops, farthest by %.1f um" \
          $moved $farthest]

#==============================================================================
# scan_stitch.tcl : EQIC scan chains stitched by placement
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set clk_chains 7
set band_h     [expr {40.0 * $dbu}]

#------------------------------------------------------------------------------
# Clock domain of each scan flop
#------------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates to
# the port that feeds it.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set next $candidate; break }
        }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Spare flops stay off the chains, as the synchronizers do
set domain_flops [dict create clk {} ctl_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    if {[string match {spare_*} [$inst getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domain_flops $source]} {
        utl::error FLW 120 "scan flop [$inst getName] is clocked from '$source', not from clk or ctl_clk"
    }
    dict lappend domain_flops $source $inst
}

#------------------------------------------------------------------------------
# Chain order
#------------------------------------------------------------------------------
# Flops are taken in bands of the core from south to north, west to east in
# even bands and back in odd ones, and the clk order is cut into seven chains
# of nearly equal length.
proc serpentine {flops core band_h} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int(($y - [$core yMin]) / $band_h)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered [lsort -integer -index 1 $keyed]
    return [lmap entry [lsort -integer -index 0 $ordered] { lindex $entry 2 }]
}

set clk_order [serpentine [dict get $domain_flops clk] $core $band_h]
set chains {}
set count [llength $clk_order]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last  [expr {($chain + 1) * $count / $clk_chains - 1}]
    lappend chains [lrange $clk_order $first $last]
}
lappend chains [serpentine [dict get $domain_flops ctl_clk] $core $band_h]

#------------------------------------------------------------------------------
# Stitch
#------------------------------------------------------------------------------
proc find_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 121 "no port $name"
    }
    return $bterm
}

# Each end of a chain gets a port buffer beside its pin, like every other
# port of the block
proc port_buffer {block bterm name} {
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set chain 0
foreach flops $chains {
    if {![llength $flops]} {
        utl::error FLW 122 "scan chain $chain has no flops"
    }

    set scan_in [find_port $block "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $port_net
    }
    set buffer [port_buffer $block $scan_in "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $previous

    foreach inst $flops {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The output was tied low until now, maybe through a port buffer. That
    # driver chain goes once nothing else reads it. The old port net keeps
    # the port's name otherwise, and a netlist written from the DEF would
    # then join the tie cell to the port, so it is renamed first.
    set scan_out [find_port $block "scan_out\[$chain\]"]
    set net [$scan_out getNet]
    $scan_out disconnect
    if {$net ne "NULL"} {
        $net rename "scan_out_tied_$chain"
    }
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "NULL" || ![regexp {^sg13g2_(buf|tiehi|tielo)} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
    set buffer [port_buffer $block $scan_out "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $scan_out connect $port_net

    puts [format "scan chain %d: %5d flops on %s" $chain [llength $flops] [expr {$chain < $clk_chains ? "clk" : "ctl_clk"}]]
    incr chain
}

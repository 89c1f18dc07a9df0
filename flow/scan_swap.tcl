#==============================================================================
# scan_swap.tcl : EQIC swap of flops to scan flops
#==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

#------------------------------------------------------------------------------
# Scan enable net
#------------------------------------------------------------------------------
set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------
# Synchronizers (reset_sync, and the u_sync_ instances of the control port)
# stay plain flops. A chain through a first stage would load it with a
# second reader, and scan_mode bypasses the reset synchronizers anyway.
# Spare flops (spare_*) stay plain too: their inputs are tied until an ECO
# uses them.
set swapped 0
set kept    0
set spares  0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set name [$inst getName]
    if {[string match {*u_reset_sync_*} $name] || [string match {*.u_sync_*} $name]} {
        incr kept
        continue
    }
    if {[string match {spare_*} $name]} {
        incr spares
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en_net

    # Until the chains are stitched each flop shifts its own output, which
    # keeps the scan data pin driven and the function unchanged.
    if {![dict exists $connections Q]} {
        dict set connections Q [odb::dbNet_create $block "${name}_scan_q"]
        [$twin findITerm Q] connect [dict get $connections Q]
    }
    [$twin findITerm SCD] connect [dict get $connections Q]
    incr swapped
}

puts "scan swap: $swapped flops swapped, $kept synchronizer flops and $spares spare flops kept plain"

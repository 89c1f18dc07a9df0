#==============================================================================
# skew_clock.tcl : delay cells on a clock root, for a skewed clock
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set layout   $::env(SKEW_IN)
set port     $::env(SKEW_PORT)
set count    $::env(SKEW_CELLS)
set master_name [expr {[info exists ::env(SKEW_MASTER)] ? $::env(SKEW_MASTER) : "sg13g2_dlygate4sd3_1"}]

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    read_def $layout
}

# A final database is filled, and the delay cells need free sites
remove_fillers

#------------------------------------------------------------------------------
# Chain between the port and its loads
#------------------------------------------------------------------------------
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $master_name]
set bterm  [$block findBTerm $port]
set net    [$bterm getNet]
set loads  [$net getITerms]
if {![llength $loads]} {
    puts "FAIL $port drives no cell"
    exit 1
}
lassign [[lindex $loads 0] getAvgXY] found x y

set previous $net
set serial 0
for {set index 0} {$index < $count} {incr index} {
    while {[$block findInst "skew_delay_$serial"] ne "NULL"} { incr serial }
    set inst [odb::dbInst_create $block $master "skew_delay_$serial"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block "skew_delay_net_$serial"]
    [$inst findITerm X] connect $previous
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
}

detailed_placement
write_def $::env(SKEW_OUT)
puts "$count $master_name cells inserted on $port"

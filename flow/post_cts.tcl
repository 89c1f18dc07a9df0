#==============================================================================
# post_cts.tcl : EQIC clock padding and timing repair after the tree
#==============================================================================

# The flow sources this file inside a procedure
global ctl_pad_cells

#------------------------------------------------------------------------------
# Constraints with the built tree
#------------------------------------------------------------------------------
# Port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(EQIC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

#------------------------------------------------------------------------------
# SRAM clock pins
#------------------------------------------------------------------------------
# The BIST clock of each SRAM port shares the leaf net of the port's clock,
# so that both edges reach the macro together. A leaf left without loads
# loses its buffer.
set joined 0
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
foreach inst $srams {
    foreach port {A B} {
        set clock_pin [$inst findITerm ${port}_CLK]
        set bist_pin  [$inst findITerm ${port}_BIST_CLK]
        if {$clock_pin eq "NULL" || $bist_pin eq "NULL"} continue
        set clock_net [$clock_pin getNet]
        set old_net   [$bist_pin getNet]
        if {$clock_net eq $old_net} continue
        $bist_pin disconnect
        $bist_pin connect $clock_net
        incr joined
        set loads 0
        foreach iterm [$old_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {!$loads && ![llength [$old_net getBTerms]]} {
            foreach iterm [$old_net getITerms] {
                set driver [$iterm getInst]
                foreach pin [$driver getITerms] { if {[$pin getNet] ne "NULL"} { $pin disconnect } }
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $old_net
        }
    }
}
puts "sram clock pins: $joined BIST clocks moved to their port's clock net"
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Control clock root
#------------------------------------------------------------------------------
# The tree builder balances each clock alone. The ctl_clk root gets delay
# cells until its registers see the clk latency of the registers that
# exchange data with them, so that the crossings are timed as the SDC says.
proc mean_latency {clock pins} {
    set names [dict create]
    foreach pin $pins { dict set names [get_full_name $pin] 1 }
    set values {}
    dict for {corner latencies} [::clock_arrival::sinks $clock] {
        set sum 0.0
        set count 0
        dict for {pin latency} $latencies {
            if {![dict exists $names [get_full_name $pin]]} continue
            set sum [expr {$sum + $latency}]
            incr count
        }
        if {$count} { lappend values [expr {$sum / $count}] }
    }
    if {![llength $values]} {
        utl::error FLW 130 "no registers of $clock to measure"
    }
    return [tcl::mathfunc::max {*}$values]
}

# Clock pins of the clk registers at either end of a path between the clocks
proc crossing_clock_pins {} {
    set clk_pins [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        dict set clk_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set found [dict create]
    foreach {from to} {ctl_clk clk clk ctl_clk} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                          -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
                set name [get_full_name [get_cells -of_objects $end]]
                if {[dict exists $clk_pins $name]} { dict set found $name [dict get $clk_pins $name] }
            }
        }
    }
    return [dict values $found]
}

set clk_pins  [crossing_clock_pins]
set ctl_pins  [all_registers -clock ctl_clk -clock_pins]

set ctl_root  [get_nets -of_objects [get_ports ctl_clk]]
set ctl_pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set tolerance 0.040
set pads 0
set clk_latency [mean_latency clk $clk_pins]
for {set round 0} {$round < 12} {incr round} {
    set ctl_latency [mean_latency ctl_clk $ctl_pins]
    set missing [expr {$clk_latency - $ctl_latency}]
    puts [format "ctl_clk padding: clk %.3f ns at %d crossing registers, ctl_clk %.3f ns at %d registers" \
              $clk_latency [llength $clk_pins] $ctl_latency [llength $ctl_pins]]
    if {$missing < $tolerance} break

    # The largest delay cell that does not overshoot goes in next
    set placed 0
    foreach cell $ctl_pad_cells {
        set buffer [insert_buffer -buffer_cell $cell -net $ctl_root -buffer_name ctl_clk_pad -net_name ctl_clk_pad]
        estimate_parasitics -placement
        set after [expr {$clk_latency - [mean_latency ctl_clk $ctl_pins]}]
        if {$after > -$tolerance} {
            set placed 1
            incr pads
            break
        }
        remove_buffers [get_full_name $buffer]
        estimate_parasitics -placement
    }
    if {!$placed} break
}
puts "ctl_clk padding: $pads delay cells at the root"

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------
repair_timing_helper

source [file join [file dirname [info script]] port_hold.tcl]
pad_port_hold $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement

#==============================================================================
# account_cells.tcl : cells and nets of one saved stage
#==============================================================================
# LAYOUT_STAGE   database of the stage, without .odb
# ACCOUNT_OUT    cell table to write (.tsv); the net table goes beside it
# ACCOUNT_NETS   1 to write the net table as well

read_db $::env(LAYOUT_STAGE).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] account_kinds.tcl]

#------------------------------------------------------------------------------
# Cells
#------------------------------------------------------------------------------
# Fill and decap cells are counted but not listed
set out [open $::env(ACCOUNT_OUT) w]
puts $out "instance\tmaster\tkind\tx_um\ty_um\tarea_um2\tstatus"
set fill_count 0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set cell [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set kind macro
    } else {
        set kind [cell_kind $name $cell]
    }
    if {$kind eq "fill"} {
        incr fill_count
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $name $cell $kind $x $y $area \
                   [$inst getPlacementStatus]]
}
puts $out [format "#fill\t%d\t%.0f" $fill_count $fill_area]
set core [$block getCoreArea]
puts $out [format "#core\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$core xMin] / double($dbu)}] \
               [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
               [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [format "#macro\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [string map {\\ {}} [$inst getName]] \
                   [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

#------------------------------------------------------------------------------
# Nets
#------------------------------------------------------------------------------
# One line per signal net: name, driver, then every sink, each as
# instance/pin or as the port name
if {[info exists ::env(ACCOUNT_NETS)] && $::env(ACCOUNT_NETS)} {
    set out [open [file rootname $::env(ACCOUNT_OUT)]_nets.tsv w]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
            set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                set driver $pin
            } elseif {[$iterm isInputSignal]} {
                lappend sinks $pin
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
            } else {
                lappend sinks [$bterm getName]
            }
        }
        puts $out [join [list [string map {\\ {}} [$net getName]] $driver {*}$sinks] \t]
    }
    close $out
}
puts "account cells: [file tail $::env(LAYOUT_STAGE)] done"

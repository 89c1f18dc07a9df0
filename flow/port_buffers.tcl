#==============================================================================
# port_buffers.tcl : keep the buffer of every port
#==============================================================================

# Sign-off wants a buffer between every switching port and the logic.
# Placement and timing repair may remove the port buffers that global
# placement put in (route-14 lost the one of s_samp_valid), so each is
# kept from here on; repair may still buffer the nets behind it.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set block [ord::get_db_block]
set core  [$block getCoreArea]
set kept 0
set added 0
set moved 0

# The buffer stands at its pin, so that the wire between port and first
# cell is short. The hand-off views give a port one lumped capacitance,
# and sample inputs whose buffer lay 430 to 550 um from the pin read up to
# 12 ps apart from flat timing (run views-02).
# An output's buffer drives the chip's load from the pin. The load of the
# constraints (0.020 pF) cost a buf_1 there 24 to 49 ps, and the layout
# tool's delay calculation and sign-off's differed by up to 10 ps of it,
# which the output setup arcs of the views carried (run views-03). A buf_8
# takes the load with a fifth of that delay.
set ::output_buffer [[ord::get_db] findMaster sg13g2_buf_8]

proc move_to_pin {inst bterm core} {
    set pin    [$bterm getBBox]
    if {[$bterm getIoType] eq "OUTPUT"} { $inst swapMaster $::output_buffer }
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        move_to_pin $inst $bterm $core
        $inst setDoNotTouch 1
        incr kept
        incr moved
        continue
    }
    # Timing-driven placement may have taken the buffer out or swapped it
    # for an inverter pair (route-14 and the first clean rebuild of
    # a1de3e7 lost s_samp_valid's); such a port gets a buffer again
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
                    -buffer_name port_buffer -net_name port_buffer_net]
    set inst [$block findInst [get_full_name $buffer]]
    move_to_pin $inst $bterm $core
    $inst setDoNotTouch 1
    incr added
    incr moved
}
puts "port buffers: $kept kept, $added added, $moved moved to their pins"

#==============================================================================
# macros.tcl : EQIC SRAM placement, keep-outs and channel blockages
#==============================================================================

# The flow may source this file inside a procedure
global core_x0 core_y0 site_w grid

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]

set site_w 0.48
set grid   0.005

#------------------------------------------------------------------------------
# Floorplan figures (um)
#------------------------------------------------------------------------------
set north_band     70.0
set channel        40.0
set stack_channel  60.0
set column_channel 110.0
set keep_out       10.0
set mouth_depth    20.0
set seam            2.0

# Find each SRAM by the instance that owns it. Names in the database keep
# the escapes of the netlist, which are dropped before comparing.
proc find_macro {owner} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string first "$owner." $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 101 "expected one SRAM under $owner, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_macro {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_w + 1e-6) * $::site_w}]
    set y [expr {round($y / $::grid) * $::grid}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-44s %-4s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

proc macro_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc add_blockage {x0 y0 x1 y1 soft} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {max(round($x0 * $dbu), [$core xMin])}]
    set y0 [expr {max(round($y0 * $dbu), [$core yMin])}]
    set x1 [expr {min(round($x1 * $dbu), [$core xMax])}]
    set y1 [expr {min(round($y1 * $dbu), [$core yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} return
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} { $blockage setSoft }
}

set raw_0    [find_macro u_raw_buffer_0]
set raw_1    [find_macro u_raw_buffer_1]
set cancel_0 [find_macro u_cancel_buffer_0]
set cancel_1 [find_macro u_cancel_buffer_1]
set tap_0    [find_macro {g_tap[0].u_tap_memory}]
set tap_1    [find_macro {g_tap[1].u_tap_memory}]
set tap_2    [find_macro {g_tap[2].u_tap_memory}]

set buffer_w [expr {[[$raw_0 getMaster] getWidth] / double($dbu)}]
set buffer_h [expr {[[$raw_0 getMaster] getHeight] / double($dbu)}]
set tap_w    [expr {[[$tap_0 getMaster] getWidth] / double($dbu)}]
set tap_h    [expr {[[$tap_0 getMaster] getHeight] / double($dbu)}]

#------------------------------------------------------------------------------
# Chip buffers, middle east
#------------------------------------------------------------------------------
# Antenna 1 stands flush with the east edge, antenna 0 one column channel
# west of it. Raw buffers face their pins north to the port band and the
# cancelled buffers abut them below with pins south to the compute area.
set column_1_x [expr {$core_x0 + $core_w - $buffer_w}]
# Each raw buffer stands a seam above its cancelled buffer. Abutted, the
# two arrays broke M2.b 2,069 times and NW.b1 8 times along the shared
# edge in the deck's report (run decap-01, the same in release 1.0), which
# sign-off does not count inside the SRAMs. The seam is the deck's NW.b1
# spacing of 1.8 um, rounded up.
set raw_y      [expr {$core_y0 + $core_h - $north_band - $channel - $buffer_h + $seam}]
place_macro $raw_1 $column_1_x $raw_y MX

# The channel between the columns carries the nets between the north band
# and the lane reduction; at 60 um it overflowed (run route-10), and at
# 90 um its two ends still did (route-20: 4 tracks at the north end, 14
# at its south mouth beside tap memory 2)
set column_0_x [expr {[lindex [macro_box $raw_1] 0] - $column_channel - $buffer_w}]
place_macro $raw_0 $column_0_x $raw_y MX

set cancel_y [expr {[lindex [macro_box $raw_0] 1] - $seam - $buffer_h}]
place_macro $cancel_0 $column_0_x $cancel_y R0
place_macro $cancel_1 $column_1_x $cancel_y R0

#------------------------------------------------------------------------------
# Tap memories, south stack
#------------------------------------------------------------------------------
# Tap memories 0 and 1 sit on the south edge with pins up under lanes 0 to 3.
# Tap memory 2 closes the stack below the cancelled buffers with pins down
# over lanes 4 and 5. The channel between them is wider than the others
# because both cancelled buffers face their pins into it and their buses
# run west through it to the window spine.
set tap_pair_x [expr {$core_x0 + ($core_w - 2 * $tap_w - $channel) / 2.0}]
place_macro $tap_0 $tap_pair_x $core_y0 MX
place_macro $tap_1 [expr {$tap_pair_x + $tap_w + $channel}] $core_y0 MX

set tap_2_x [expr {$core_x0 + ($core_w - $tap_w) / 2.0}]
set tap_2_y [expr {[lindex [macro_box $cancel_0] 1] - $stack_channel - $tap_h}]

# The cells of the row under the pin edge may be placed against it. Their
# n-well reaches 0.39 um above the rail and the macro's 0.225 um below its
# edge, and the p-well between them must be 1.8 um wide, so the macro
# keeps 2.42 um clear of the rail below.
set row_h   [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set rail_y  [expr {$core_y0 + floor(($tap_2_y - $core_y0) / $row_h) * $row_h}]
set tap_2_y [expr {max($tap_2_y, $rail_y + 2.42)}]
place_macro $tap_2 $tap_2_x $tap_2_y R0

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------
# Every edge without pins gets a hard keep-out. Pin edges stay open so that
# hold delay cells and the read registers can sit right at the pins.
foreach inst [list $raw_0 $raw_1 $cancel_0 $cancel_1 $tap_0 $tap_1 $tap_2] {
    lassign [macro_box $inst] x0 y0 x1 y1
    set pins_north [expr {[$inst getOrient] eq "MX"}]
    add_blockage [expr {$x0 - $keep_out}] $y0 $x0 $y1 0
    add_blockage $x1 $y0 [expr {$x1 + $keep_out}] $y1 0
    if {$pins_north} {
        add_blockage $x0 [expr {$y0 - $keep_out}] $x1 $y0 0
    } else {
        add_blockage $x0 $y1 $x1 [expr {$y1 + $keep_out}] 0
    }
}

#------------------------------------------------------------------------------
# Channel mouths
#------------------------------------------------------------------------------
# Soft blockages keep the placer from crowding the ends of the narrow
# channels, where global routing overflows first. Repair buffers may still go there.
lassign [macro_box $raw_0]    c0_x0 c0_y0 c0_x1 c0_y1
lassign [macro_box $cancel_1] c1_x0 c1_y0 c1_x1 c1_y1
add_blockage $c0_x1 [expr {$c0_y1 - $mouth_depth}] $c1_x0 [expr {$c0_y1 + $mouth_depth}] 1
add_blockage $c0_x1 [expr {$c1_y0 - $mouth_depth}] $c1_x0 [expr {$c1_y0 + $mouth_depth}] 1

# The east end of the channel under the cancelled buffers, at the pin edge of
# cancelled buffer 1, carried the worst congestion of the first global routes
lassign [macro_box $tap_2] t2_x0 t2_y0 t2_x1 t2_y1
add_blockage [expr {$t2_x1 - $mouth_depth}] $t2_y1 [expr {$t2_x1 + $mouth_depth}] $c1_y0 1
# The gated banks of release 1.4 pulled logic into the rest of that
# channel, from the west edge of cancelled buffer 1 to the mouth, which
# then overflowed by 425 tracks; kept free of placement it carries the
# buses through (run route-25)
add_blockage $c1_x0 $t2_y1 [expr {$t2_x1 - $mouth_depth}] $c1_y0 1

lassign [macro_box $tap_0] t0_x0 t0_y0 t0_x1 t0_y1
lassign [macro_box $tap_1] t1_x0 t1_y0 t1_x1 t1_y1
add_blockage $t0_x1 [expr {$t0_y1 - $mouth_depth}] $t1_x0 [expr {$t0_y1 + $mouth_depth}] 1

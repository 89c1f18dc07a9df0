#==============================================================================
# slices.tcl : EQIC bit-ordered register columns before global placement
#==============================================================================

# The flow sources this file inside a procedure
global slice_rows site_w row_h core_x0 core_y0 column_gap_sites column_row_step first_orient

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_w [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_h  [expr {[[$row getSite] getHeight] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Rows alternate in orientation from the bottom one
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [$core yMin]} {
        set first_orient [$row getOrient]
        break
    }
}

# Share of a window column region that its flops may cover. At 0.33 the
# spine's horizontal edges overflowed where the shared streams' columns
# stand (run route-22).
set spine_flop_density 0.28
# Sites left free between neighbouring columns
set column_gap_sites 4
# Rows from one flop of a column to the next. Columns of a flop in every
# row overflowed the global route across them (run route-08), because all
# nets of two flops leave each gcell of the column sideways.
set column_row_step 2
set spine_row_step  2

set slice_rows {}

#------------------------------------------------------------------------------
# Queries
#------------------------------------------------------------------------------
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Flops of one register, ordered by their indexes, lowest bit first
proc register_bits {pattern} {
    set keyed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst]} continue
        if {![regexp "^${pattern}(.*)\$" [plain_name $inst] -> rest]} continue
        if {$rest ne "" && [string index $rest 0] ni {[ $ .}} continue
        regsub {\$.*$} $rest {} rest
        set key {}
        foreach index [regexp -all -inline {\d+} $rest] {
            append key [format %06d $index]
        }
        lappend keyed [list $key $inst]
    }
    if {![llength $keyed]} {
        utl::error FLW 110 "no flops match $pattern"
    }
    return [lmap entry [lsort -index 0 $keyed] { lindex $entry 1 }]
}

proc tap_memory {index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "g_tap\[$index\].u_tap_memory." [plain_name $inst]] == 0} {
            return $inst
        }
    }
    utl::error FLW 111 "no SRAM for tap memory $index"
}

proc box_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

# Places flops as columns in a region, bit by bit away from the start edge
# (south or north) on every column_row_step-th row, then the next column
# along x. Each slot is recorded.
proc place_columns {label flops x0 y0 x1 y1 start {step 0}} {
    global slice_rows site_w row_h core_x0 core_y0 column_gap_sites column_row_step first_orient
    if {!$step} { set step $column_row_step }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set flop_w 0.0
    foreach inst $flops {
        set flop_w [expr {max($flop_w, [[$inst getMaster] getWidth] / double($dbu))}]
    }

    set first_row [expr {int(ceil(($y0 - $core_y0) / $row_h))}]
    set last_row  [expr {int(floor(($y1 - $core_y0) / $row_h)) - 1}]
    set rows      [expr {($last_row - $first_row) / $step + 1}]
    set columns   [expr {int(ceil([llength $flops] / double($rows)))}]
    set pitch     [expr {($x1 - $x0) / $columns}]
    if {$rows < 1 || $pitch < $flop_w + $column_gap_sites * $site_w} {
        utl::error FLW 112 "$label: [llength $flops] flops do not fit in [format %.1f [expr {$x1 - $x0}]] x [format %.1f [expr {$y1 - $y0}]] um"
    }

    set bit 0
    foreach inst $flops {
        set column [expr {$bit / $rows}]
        set offset [expr {($bit % $rows) * $step}]
        set row_index [expr {$start eq "south" ? $first_row + $offset : $last_row - $offset}]
        set x [expr {$x0 + $column * $pitch + ($pitch - $flop_w) / 2.0}]
        set x [expr {$core_x0 + round(($x - $core_x0) / $site_w) * $site_w}]
        set y [expr {$core_y0 + $row_index * $row_h}]
        set flipped [expr {$first_orient eq "R0" ? "MX" : "R0"}]
        $inst setOrient [expr {$row_index % 2 ? $flipped : $first_orient}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend slice_rows [list [plain_name $inst] $label $x $y]
        incr bit
    }
    puts [format "slice %-28s %5d flops %3d columns of %3d rows" $label [llength $flops] $columns $rows]
}

#------------------------------------------------------------------------------
# South stack geometry
#------------------------------------------------------------------------------
# Lanes 0 to 3 stand on tap memories 0 and 1, lanes 4 and 5 hang under tap
# memory 2, and the window spine fills the band between them. The spine is
# as tall as its flops need at the density above, and the lanes share the rest.
lassign [box_um [tap_memory 0]] tap_0_x0 tap_0_y0 tap_0_x1 tap_0_y1
lassign [box_um [tap_memory 1]] tap_1_x0 tap_1_y0 tap_1_x1 tap_1_y1
lassign [box_um [tap_memory 2]] tap_2_x0 tap_2_y0 tap_2_x1 tap_2_y1

set windows {raw_window_q cancel_window_q regen_window_q}
set window_flops {}
set window_area 0.0
set stronger {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
foreach window $windows {
    set flops [register_bits "u_sample_window\\.$window"]
    dict set window_flops $window $flops
    foreach inst $flops {
        # Every window sample feeds all lanes, over wires of about 230 fF,
        # so the window flops take the stronger drive of the same flop
        set master_name [[$inst getMaster] getName]
        if {[dict exists $stronger $master_name]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master_name]]
        }
        set master [$inst getMaster]
        set window_area [expr {$window_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

set spine_x0 $tap_0_x0
set spine_x1 $tap_1_x1
set stack_h  [expr {$tap_2_y0 - $tap_0_y1}]
set spine_h  [expr {$window_area / ($spine_flop_density * ($spine_x1 - $spine_x0))}]
set lane_h   [expr {($stack_h - $spine_h) / 2.0}]
set spine_y0 [expr {$tap_0_y1 + $lane_h}]
set spine_y1 [expr {$spine_y0 + $spine_h}]
puts [format "slice bands: lanes %.1f um, spine %.1f um, lanes %.1f um" $lane_h $spine_h $lane_h]

#------------------------------------------------------------------------------
# Window spine
#------------------------------------------------------------------------------
# Each 16-bit stream of a window position feeds one lane, or two beside
# each other, through the candidate table of the frame schedule; only the
# regeneration window feeds many. The spine therefore orders its flops by
# the mean x of the lanes that read them, west to east, and fills its
# columns in that order, the flops read by the north lanes at the north end
# of each column. A window laid out by position fed every lane from every
# column, and its nets overflowed the global route across the middle of the
# spine (runs route-08 to route-10).
set window_index {cancel_window_q 0 raw_window_q 1 regen_window_q 2}

# Lanes that read each window, stream and position at this lane count
proc window_readers {lanes} {
    set file [file join [file dirname [info script]] .. rtl frame_schedule_pkg.sv]
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set start [string first "function automatic candidate_t candidate" $text]
    set text [string range $text $start [string first "endfunction" $text $start]]
    set start [string first "if (lanes == $lanes) begin" $text]
    if {$start < 0} { utl::error FLW 113 "no candidate table for $lanes lanes" }
    set stop [string first "if (lanes ==" $text [expr {$start + 10}]]
    set text [string range $text $start [expr {$stop < 0 ? "end" : $stop - 1}]]
    set readers [dict create]
    # One block for each lane, cut at each 'if (lane == N)'
    set marks [regexp -all -indices -inline {if \(lane == \d+\)} $text]
    lappend marks [list [string length $text] [string length $text]]
    for {set block 0} {$block < [llength $marks] - 1} {incr block} {
        set from [lindex $marks $block 0]
        set body [string range $text $from [expr {[lindex $marks [expr {$block + 1}] 0] - 1}]]
        regexp {lane == (\d+)} $body -> lane
        foreach {entry window stream position} [regexp -all -inline {'\{2'd(\d), 2'd(\d), 5'd(\d+)\}} $body] {
            dict lappend readers "$window $stream $position" $lane
        }
    }
    if {![dict size $readers]} { utl::error FLW 114 "empty candidate table for $lanes lanes" }
    return $readers
}

#------------------------------------------------------------------------------
# Lanes
#------------------------------------------------------------------------------
# Each lane stands over the half of its tap memory that carries its bits
# (the even lane of a pair on bits 31:0, to the west), with its registers in
# data-flow order from west to east and bit 0 at the tap memory's pin edge.
set lane_registers {operand_tap_q operand_sample_q product_q accum_a_q accum_b_q}
set lane_centre [dict create]
set lane_north  [dict create]
set lane 0
while {1} {
    set found 0
    foreach inst [$block getInsts] {
        if {[string first "g_lane\[$lane\].u_lane." [plain_name $inst]] == 0} { set found 1; break }
    }
    if {!$found} break

    lassign [box_um [tap_memory [expr {$lane / 2}]]] tap_x0 tap_y0 tap_x1 tap_y1
    set half_w [expr {($tap_x1 - $tap_x0) / 2.0}]
    set lane_x0 [expr {$tap_x0 + ($lane % 2) * $half_w}]
    dict set lane_centre $lane [expr {$lane_x0 + $half_w / 2.0}]
    dict set lane_north $lane [expr {$lane >= 4}]
    if {$lane < 4} {
        set lane_y0 $tap_y1
        set lane_y1 $spine_y0
        set start south
    } else {
        set lane_y0 $spine_y1
        set lane_y1 $tap_y0
        set start north
    }

    set column_w [expr {$half_w / [llength $lane_registers]}]
    set x $lane_x0
    foreach register $lane_registers {
        set flops [register_bits "g_lane\\\[$lane\\\]\\.u_lane\\.$register"]
        place_columns "lane $lane $register" $flops $x $lane_y0 [expr {$x + $column_w}] $lane_y1 $start
        set x [expr {$x + $column_w}]
    }
    incr lane
}

#------------------------------------------------------------------------------
# Window spine, placed by reader
#------------------------------------------------------------------------------
set readers [window_readers $lane]
set regen_flops [llength [dict get $window_flops regen_window_q]]
set regen_spread 400.0
set keyed {}
foreach window $windows {
    set index [dict get $window_index $window]
    foreach inst [dict get $window_flops $window] {
        regexp {\[(\d+)\]\[(\d+)\]} [plain_name $inst] -> position bit
        set stream [expr {$index == 2 ? 0 : 3 - $bit / 16}]
        # A position that no lane reads only shifts on to the one two below
        set key "$index $stream $position"
        while {![dict exists $readers $key] && [lindex $key 2] >= 2} {
            set key [lreplace $key 2 2 [expr {[lindex $key 2] - 2}]]
        }
        if {[dict exists $readers $key]} {
            set lanes [lsort -unique [dict get $readers $key]]
        } else {
            set lanes [dict keys $lane_centre]
        }
        set x [expr {[tcl::mathop::+ {*}[lmap l $lanes { dict get $lane_centre $l }]] / [llength $lanes]}]
        # The regeneration window feeds four to six lanes from every flop,
        # and its flops in a few columns overflowed the global route across
        # them (run route-12a): they are spread over regen_spread um instead
        if {$index == 2} {
            set rank [expr {$position * 14 + $bit}]
            set x [expr {$x + ($rank / double($regen_flops - 1) - 0.5) * $regen_spread}]
        }
        set north [expr {[tcl::mathop::+ {*}[lmap l $lanes { dict get $lane_north $l }]] / double([llength $lanes])}]
        lappend keyed [list $x $north $index $stream $position $bit $inst]
    }
}
set keyed [lsort -real -index 0 [lsort -integer -index 5 [lsort -integer -index 4 \
               [lsort -integer -index 3 [lsort -integer -index 2 $keyed]]]]]

set column_rows [expr {(int(floor(($spine_y1 - $core_y0) / $row_h)) - 1
                        - int(ceil(($spine_y0 - $core_y0) / $row_h))) / $spine_row_step + 1}]
set columns [expr {int(ceil([llength $keyed] / double($column_rows)))}]
set pitch   [expr {($spine_x1 - $spine_x0) / $columns}]
set drift 0.0
for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $keyed [expr {$column * $column_rows}] [expr {($column + 1) * $column_rows - 1}]]
    set members [lsort -real -index 1 $members]
    set x0 [expr {$spine_x0 + $column * $pitch}]
    place_columns "spine column $column" [lmap entry $members { lindex $entry end }] \
        $x0 $spine_y0 [expr {$x0 + $pitch}] $spine_y1 south $spine_row_step
    foreach entry $members {
        set drift [expr {max($drift, abs($x0 + $pitch / 2.0 - [lindex $entry 0]))}]
    }
}
puts [format "slice spine: %d flops in %d columns, at most %.0f um from the mean x of their lanes" \
          [llength $keyed] $columns $drift]

#------------------------------------------------------------------------------
# Memory self-test controller
#------------------------------------------------------------------------------
# The controller drives the BIST pins of all seven SRAMs and takes one
# mismatch from each. Left to the placer it spread over the middle of the
# spine and its mouths (trial of the 1.1 netlist: 197 tracks of overflow,
# against 52 in release 1.0), so its flops get a block of their own west
# of tap memory 2 and north of the spine, beside the control registers
# that start it, and away from the channel between the buffer columns.
set keyed {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [string match {u_memory_test.*} [plain_name $inst]]} {
        lappend keyed [list [plain_name $inst] $inst]
    }
}
set test_flops [lmap entry [lsort -dictionary -index 0 $keyed] { lindex $entry 1 }]
set test_x1 [expr {$tap_2_x0 - 20.0}]
set test_x0 [expr {$test_x1 - 280.0}]
set test_y0 [expr {$spine_y1 + 20.0}]
set test_y1 $tap_2_y1
place_columns "self-test controller" $test_flops $test_x0 $test_y0 $test_x1 $test_y1 north

#------------------------------------------------------------------------------
# Slot record
#------------------------------------------------------------------------------
set record [open $::env(RESULTS_DIR)/slices.tsv w]
puts $record "instance\tregister\tx_um\ty_um\trow_um"
foreach entry $slice_rows {
    lassign $entry name label x y
    puts $record [format "%s\t%s\t%.3f\t%.3f\t%.3f" $name $label $x $y $row_h]
}
close $record
puts "slice: [llength $slice_rows] flops placed, slots in $::env(RESULTS_DIR)/slices.tsv"

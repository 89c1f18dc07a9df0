#==============================================================================
# slices.tcl : EQIC bit-ordered register columns before global placement
#==============================================================================

# The flow sources this file inside a procedure
global slice_rows site_w row_h core_x0 core_y0 column_gap_sites first_orient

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

# Share of a window column region that its flops may cover
set spine_flop_density 0.45
# Sites left free between neighbouring columns
set column_gap_sites 4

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
# (south or north), then the next column along x. Each slot is recorded.
proc place_columns {label flops x0 y0 x1 y1 start} {
    global slice_rows site_w row_h core_x0 core_y0 column_gap_sites first_orient
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set flop_w 0.0
    foreach inst $flops {
        set flop_w [expr {max($flop_w, [[$inst getMaster] getWidth] / double($dbu))}]
    }

    set first_row [expr {int(ceil(($y0 - $core_y0) / $row_h))}]
    set last_row  [expr {int(floor(($y1 - $core_y0) / $row_h)) - 1}]
    set rows      [expr {$last_row - $first_row + 1}]
    set columns   [expr {int(ceil([llength $flops] / double($rows)))}]
    set pitch     [expr {($x1 - $x0) / $columns}]
    if {$rows < 1 || $pitch < $flop_w + $column_gap_sites * $site_w} {
        utl::error FLW 112 "$label: [llength $flops] flops do not fit in [format %.1f [expr {$x1 - $x0}]] x [format %.1f [expr {$y1 - $y0}]] um"
    }

    set bit 0
    foreach inst $flops {
        set column [expr {$bit / $rows}]
        set offset [expr {$bit % $rows}]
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
# Raw, cancelled and regeneration windows side by side, west to east, each
# as wide as its share of the window flops
set bits_total 0
foreach window $windows {
    incr bits_total [llength [dict get $window_flops $window]]
}
set x $spine_x0
foreach window $windows {
    set flops [dict get $window_flops $window]
    set width [expr {($spine_x1 - $spine_x0) * [llength $flops] / double($bits_total)}]
    place_columns $window $flops $x $spine_y0 [expr {$x + $width}] $spine_y1 south
    set x [expr {$x + $width}]
}

#------------------------------------------------------------------------------
# Lanes
#------------------------------------------------------------------------------
# Each lane stands over the half of its tap memory that carries its bits
# (the even lane of a pair on bits 31:0, to the west), with its registers in
# data-flow order from west to east and bit 0 at the tap memory's pin edge.
set lane_registers {operand_tap_q operand_sample_q product_q accum_a_q accum_b_q}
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

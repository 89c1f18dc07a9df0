#==============================================================================
# spares.tcl : EQIC spare cell groups for metal-only ECOs
#==============================================================================

# The flow sources this file inside a procedure
global spare_keep_outs spare_segments spare_rows spare_w spare_h

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h  [[$row getSite] getHeight]

#------------------------------------------------------------------------------
# Group contents
#------------------------------------------------------------------------------
# Rows of one group from the bottom up, as kind and cell
set spare_rows {
    {flop sg13g2_dfrbp_1 mux2 sg13g2_mux2_1 tie_1 sg13g2_tielo}
    {inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
     nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 buf sg13g2_buf_2 tie_0 sg13g2_tielo}
}

# Every input sits on a tie cell, at most eight to a tie (the kit's fanout
# limit). The flop is held in reset, with its clock pin on the tree so that
# an ECO finds it already balanced.
set tie_loads {
    tie_0 {inv_0 A inv_1 A nand2_0 A nand2_0 B nand2_1 A nand2_1 B buf A flop D}
    tie_1 {nor2_0 A nor2_0 B nor2_1 A nor2_1 B mux2 A0 mux2 A1 mux2 S flop RESET_B}
}

#------------------------------------------------------------------------------
# Units and group counts
#------------------------------------------------------------------------------
# Units that a fix is likely to touch, by the names of their flops. The
# top's own flops include those of its generate blocks (g_regen_sample), so
# that release 1.4's split of the regenerated samples keeps the 64 groups
# (route-26 had 63 without them). A group reaches the cells within 150 um, where 200 flops lie at the block's
# mean density, so each unit gets one group for every 200 flops and at
# least one. The flops of an SRAM wrapper line the pin edge, so a wrapper
# gets at least one group for every 300 um of its SRAM's width. The memory
# test controller gets its groups once its flops are in the netlist.
set reach_um        150.0
set flops_per_group 200
set spare_units {
    control          {^(u_axi_regs\.|g_[a-z_]+\\?\[[0-9]+\\?\]\.[^.]+$|[^.]+$)}
    frame_sequencer  {^u_frame_sequencer\.}
    despreader       {^u_despreader\.}
    tap_service      {^u_tap_service\.}
    lms_error        {^u_lms_error\.}
    lane_reduce      {^u_lane_reduce\.}
    symbol_fifo      {^u_symbol_fifo\.}
    sample_port      {^u_sample_port\.}
    code_generators  {^u_code_generator_}
    cancel_unit      {^u_cancel_unit\.}
    lane_0           {^g_lane\[0\]\.}
    lane_1           {^g_lane\[1\]\.}
    lane_2           {^g_lane\[2\]\.}
    lane_3           {^g_lane\[3\]\.}
    lane_4           {^g_lane\[4\]\.}
    lane_5           {^g_lane\[5\]\.}
    memory_test      {^u_memory_test\.}
    raw_buffer_0     {^u_raw_buffer_0\.}
    raw_buffer_1     {^u_raw_buffer_1\.}
    cancel_buffer_0  {^u_cancel_buffer_0\.}
    cancel_buffer_1  {^u_cancel_buffer_1\.}
    tap_memory_0     {^g_tap\[0\]\.}
    tap_memory_1     {^g_tap\[1\]\.}
    tap_memory_2     {^g_tap\[2\]\.}
}

#------------------------------------------------------------------------------
# Keep-outs (um)
#------------------------------------------------------------------------------
# The strip in front of an SRAM pin edge holds its hold delay cells and
# read registers: nine in ten of the delay cells at the tap memories and raw
# buffers of the release layout lie within 23 um of the pin edge.
set pin_strip     25.0
set macro_margin  10.0
set slice_margin  2.4
set group_spacing 10.0

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Keep-out boxes in dbu, checked against each candidate spot
set spare_keep_outs {}
proc keep_out {x0 y0 x1 y1} {
    global spare_keep_outs
    lappend spare_keep_outs [list $x0 $y0 $x1 $y1]
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [to_dbu $macro_margin]
    set strip  [to_dbu $pin_strip]
    set pins_north [expr {[$inst getOrient] eq "MX"}]
    keep_out [expr {[$box xMin] - $margin}] \
             [expr {[$box yMin] - ($pins_north ? $margin : $strip)}] \
             [expr {[$box xMax] + $margin}] \
             [expr {[$box yMax] + ($pins_north ? $strip : $margin)}]
}

# The channel between the buffer columns and the band under the cancelled
# buffers carry the nets of the raw buffers and the self-test to the south
# half. They overflowed first in the global routes of the 1.1 netlist,
# with groups in them, so no group goes there.
proc macro_of {owner} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "$owner." [plain_name $inst]] == 0} {
            return [$inst getBBox]
        }
    }
    utl::error FLW 142 "no SRAM under $owner"
}
set raw_0_box    [macro_of u_raw_buffer_0]
set raw_1_box    [macro_of u_raw_buffer_1]
set cancel_0_box [macro_of u_cancel_buffer_0]
set tap_2_box    [macro_of {g_tap[2].u_tap_memory}]
set core_box     [$block getCoreArea]
keep_out [$raw_0_box xMax] [$tap_2_box yMax] [$raw_1_box xMin] [$core_box yMax]
keep_out [$cancel_0_box xMin] [$tap_2_box yMax] [expr {[$raw_1_box xMin] + [to_dbu 100.0]}] [$cancel_0_box yMin]

# Slice columns, from the slot record of the slice script: one box for each
# column of a register, as wide as its widest flop
set slice_file $::env(RESULTS_DIR)/slices.tsv
if {![file exists $slice_file]} {
    utl::error FLW 140 "no slice record $slice_file"
}
set handle [open $slice_file r]
gets $handle
set slice_names [dict create]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name label x y
    dict set slice_names $name [list $label $x $y]
}
close $handle

set columns [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![dict exists $slice_names $name]} continue
    lassign [dict get $slice_names $name] label x y
    set box [$inst getBBox]
    set key "$label $x"
    if {[dict exists $columns $key]} {
        lassign [dict get $columns $key] x0 y0 x1 y1
        dict set columns $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $slice_names] == 0 || [dict size $columns] == 0} {
    utl::error FLW 141 "no slice columns found from $slice_file"
}
set margin [to_dbu $slice_margin]
dict for {key box} $columns {
    lassign $box x0 y0 x1 y1
    keep_out [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
puts "spares: [dict size $columns] slice columns and [llength $spare_keep_outs] keep-outs in all"

#------------------------------------------------------------------------------
# Rows
#------------------------------------------------------------------------------
# Row segments by their y, since the SRAMs cut the rows
set spare_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set spare_w 0
foreach cells $spare_rows {
    set width 0
    foreach {kind master_name} $cells {
        set width [expr {$width + [[$db findMaster $master_name] getWidth]}]
    }
    set spare_w [expr {max($spare_w, $width)}]
}
set spare_h [expr {[llength $spare_rows] * $row_h}]

# A spot is free when every row of the group lies on one row segment and
# the group clears every keep-out
proc spot_free {x y} {
    global spare_keep_outs spare_segments spare_rows spare_w spare_h
    set row_h [expr {$spare_h / [llength $spare_rows]}]
    for {set index 0} {$index < [llength $spare_rows]} {incr index} {
        set row_y [expr {$y + $index * $row_h}]
        if {![dict exists $spare_segments $row_y]} { return 0 }
        set inside 0
        foreach segment [dict get $spare_segments $row_y] {
            lassign $segment x0 x1
            if {$x >= $x0 && $x + $spare_w <= $x1} { set inside 1; break }
        }
        if {!$inside} { return 0 }
    }
    set x1 [expr {$x + $spare_w}]
    set y1 [expr {$y + $spare_h}]
    foreach box $spare_keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# Nearest free spot to a target by Manhattan distance, searched in rings
# of growing radius on a grid of ten sites by one row
proc nearest_spot {target_x target_y x_origin y_origin step_x row_h} {
    set inner -1
    foreach radius_um {25 50 100 200 400 800 1600 3200} {
        set radius [to_dbu $radius_um]
        set candidates {}
        set row_first [expr {int(floor(($target_y - $radius - $y_origin) / double($row_h)))}]
        set row_last  [expr {int(ceil(($target_y + $radius - $y_origin) / double($row_h)))}]
        for {set row_index $row_first} {$row_index <= $row_last} {incr row_index} {
            set y [expr {$y_origin + $row_index * $row_h}]
            set dy [expr {abs($y - $target_y)}]
            if {$dy > $radius} continue
            set reach [expr {$radius - $dy}]
            set column_first [expr {int(floor(($target_x - $reach - $x_origin) / double($step_x)))}]
            set column_last  [expr {int(ceil(($target_x + $reach - $x_origin) / double($step_x)))}]
            for {set column $column_first} {$column <= $column_last} {incr column} {
                set x [expr {$x_origin + $column * $step_x}]
                set distance [expr {abs($x - $target_x) + $dy}]
                if {$distance <= $inner || $distance > $radius} continue
                lappend candidates [list $distance $x $y]
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance x y
            if {[spot_free $x $y]} { return $candidate }
        }
        set inner $radius
    }
    return {}
}

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------
# Splits located flops into count clusters of near equal size, halving the
# longer side of their box each time
proc split_clusters {items count} {
    if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
    set first_count [expr {$count / 2}]
    set first_size [expr {round([llength $items] * $first_count / double($count))}]
    return [concat [split_clusters [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
                   [split_clusters [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set unit_flops [dict create]
set unit_width [dict create]
foreach unit [dict keys $spare_units] {
    dict set unit_flops $unit {}
    dict set unit_width $unit 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict for {unit pattern} $spare_units {
        if {[regexp $pattern [plain_name $inst]]} {
            dict set unit_width $unit [expr {[dict get $unit_width $unit] + [[$inst getBBox] getDX]}]
        }
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set name [plain_name $inst]
    dict for {unit pattern} $spare_units {
        if {[regexp $pattern $name]} {
            set box [$inst getBBox]
            dict lappend unit_flops $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                                [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
            break
        }
    }
}

#------------------------------------------------------------------------------
# Groups
#------------------------------------------------------------------------------
set record [open $::env(RESULTS_DIR)/spares.tsv w]
puts $record "instance\tgroup\tkind\tcell\tunit\tclock\tx_um\ty_um\torient"

set group 0
set spare_area 0.0
set farthest 0.0
set unit_centres [dict create]
dict for {unit flops} $unit_flops {
    if {![llength $flops]} {
        puts "spares: unit $unit has no flops in this netlist and gets no group"
        continue
    }
    set count [expr {max(1, int(ceil([llength $flops] / double($flops_per_group))),
                         int(ceil([dict get $unit_width $unit] / double([to_dbu [expr {2 * $reach_um}]]))))}]
    foreach cluster [split_clusters $flops $count] {
        set name [format "spare_%02d" $group]
        set target_x [median [lmap item $cluster { lindex $item 0 }]]
        set target_y [median [lmap item $cluster { lindex $item 1 }]]

        # The group's clock is the one that most flops of its cluster use.
        # clock_source comes from the scan stitch script, sourced before.
        set votes [dict create]
        foreach item $cluster {
            dict incr votes [clock_source [[lindex $item 2] findITerm CLK]]
        }
        set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        if {$clock ni {clk ctl_clk}} {
            utl::error FLW 143 "$name of $unit: most of its flops are clocked from '$clock'"
        }
        set clock_net [[$block findBTerm $clock] getNet]

        # Spot, and the keep-out of the group for the groups after it
        set spot [nearest_spot [expr {$target_x - $spare_w / 2}] [expr {$target_y - $spare_h / 2}] \
                      [$core xMin] [$core yMin] [expr {10 * $site_w}] $row_h]
        if {![llength $spot]} {
            utl::error FLW 142 "$name of $unit: no free spot near ([expr {$target_x / double($dbu)}], [expr {$target_y / double($dbu)}])"
        }
        lassign $spot distance x0 y0
        set spacing [to_dbu $group_spacing]
        keep_out [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                 [expr {$x0 + $spare_w + $spacing}] [expr {$y0 + $spare_h + $spacing}]
        set farthest [expr {max($farthest, $distance / double($dbu))}]
        dict lappend unit_centres $unit [list [expr {$x0 + $spare_w / 2}] [expr {$y0 + $spare_h / 2}]]

        # Cells, row by row in the orientation of their row
        set cells [dict create]
        set y $y0
        foreach row_cells $spare_rows {
            set orient [lindex [lindex [dict get $spare_segments $y] 0] 2]
            set x $x0
            foreach {kind master_name} $row_cells {
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master "${name}_$kind"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict set cells $kind $inst
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                puts $record [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" "${name}_$kind" $name $kind \
                                  $master_name $unit $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
                set x [expr {$x + [$master getWidth]}]
            }
            set y [expr {$y + $row_h}]
        }

        # Ties and clock. Only the flop stays free of dont_touch, because
        # the tree builder stops on a dont_touch sink (ODB-0370).
        foreach {tie loads} $tie_loads {
            set net [odb::dbNet_create $block "${name}_${tie}_net"]
            [[dict get $cells $tie] findITerm L_LO] connect $net
            foreach {kind pin} $loads {
                [[dict get $cells $kind] findITerm $pin] connect $net
            }
            $net setDoNotTouch 1
        }
        [[dict get $cells flop] findITerm CLK] connect $clock_net
        dict for {kind inst} $cells {
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        }

        puts [format "spares: %s %-16s %-8s at %8.2f %8.2f, %6.1f um from the middle of %4d flops" \
                  $name $unit $clock [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                  [expr {$distance / double($dbu)}] [llength $cluster]]
        incr group
    }
}
close $record
global_connect

# Flops of each unit within reach of one of its own groups
set reach [to_dbu $reach_um]
set near_all 0
set flops_all 0
dict for {unit centres} $unit_centres {
    set flops [dict get $unit_flops $unit]
    set near 0
    foreach item $flops {
        lassign $item x y
        foreach centre $centres {
            if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
                incr near
                break
            }
        }
    }
    incr near_all $near
    incr flops_all [llength $flops]
    puts [format "spares: %-16s %2d groups, %4d of %4d flops within %.0f um" \
              $unit [llength $centres] $near [llength $flops] $reach_um]
}
puts [format "spares: %d of %d flops of these units within %.0f um of a group of their unit" \
          $near_all $flops_all $reach_um]

puts [format "spares: %d groups, %.0f um2, at most %.1f um from their targets, in %s" \
          $group $spare_area $farthest $::env(RESULTS_DIR)/spares.tsv]

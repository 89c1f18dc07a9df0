#==============================================================================
# pins.tcl : EQIC pin order and sides
#==============================================================================

# The flow sources this file inside a procedure
global die_x0 die_y0 die_x1 die_y1 vertical_layer horizontal_layer vertical_pitch horizontal_pitch pin_depth

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_w  [expr {$die_x1 - $die_x0}]
set die_h  [expr {$die_y1 - $die_y0}]

set vertical_layer   Metal4
set horizontal_layer Metal3
set vertical_pitch   0.48
set horizontal_pitch 0.42
set pin_depth        1.0

# Bits of a bus, most significant first
proc bus {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spreads pins evenly over one stretch of an edge, in the order given
proc spread_pins {pins edge from to} {
    set count [llength $pins]
    set step  [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$edge eq "north" || $edge eq "south"} {
            set x [expr {round($along / $::vertical_pitch) * $::vertical_pitch}]
            set y [expr {$edge eq "north" ? $::die_y1 - $::pin_depth / 2 : $::die_y0 + $::pin_depth / 2}]
            place_pin -pin_name $pin -layer $::vertical_layer -location [list $x $y] \
                -pin_size [list 0.2 $::pin_depth] -force_to_die_boundary
        } else {
            set y [expr {round($along / $::horizontal_pitch) * $::horizontal_pitch}]
            set x [expr {$edge eq "west" ? $::die_x0 + $::pin_depth / 2 : $::die_x1 - $::pin_depth / 2}]
            place_pin -pin_name $pin -layer $::horizontal_layer -location [list $x $y] \
                -pin_size [list $::pin_depth 0.2] -force_to_die_boundary
        }
        incr index
    }
}

#------------------------------------------------------------------------------
# North edge, receive spine order
#------------------------------------------------------------------------------
# The sample bus runs west to east over the port registers, antenna 0 before
# 1, early phase before late, I before Q, MSB first, handshakes last. The
# symbol bus follows over the symbol FIFO.
set sample_pins [concat [bus s_samp_data 64] s_samp_valid s_samp_ready]
set symbol_pins [concat [bus m_sym_i 10] [bus m_sym_q 10] [bus m_sym_code 4] m_sym_valid m_sym_ready]

spread_pins $sample_pins north [expr {$die_x0 + 0.08 * $die_w}] [expr {$die_x0 + 0.52 * $die_w}]
spread_pins $symbol_pins north [expr {$die_x0 + 0.58 * $die_w}] [expr {$die_x0 + 0.76 * $die_w}]

#------------------------------------------------------------------------------
# West edge, control, clocks and resets
#------------------------------------------------------------------------------
# Listed north to south. The clocks and resets sit mid-height between the
# write and read channels of the control port.
set write_pins [concat [bus s_axi_awaddr 12] s_axi_awvalid s_axi_awready \
                       [bus s_axi_wdata 32] [bus s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
                       [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready]
set clock_pins [list clk ctl_clk rst_n ctl_rst_n]
set read_pins  [concat [bus s_axi_araddr 12] s_axi_arvalid s_axi_arready \
                       [bus s_axi_rdata 32] [bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]

spread_pins [lreverse $write_pins] west [expr {$die_y0 + 0.64 * $die_h}] [expr {$die_y0 + 0.92 * $die_h}]
spread_pins [lreverse $clock_pins] west [expr {$die_y0 + 0.58 * $die_h}] [expr {$die_y0 + 0.64 * $die_h}]
spread_pins [lreverse $read_pins]  west [expr {$die_y0 + 0.34 * $die_h}] [expr {$die_y0 + 0.58 * $die_h}]

#------------------------------------------------------------------------------
# South edge, scan
#------------------------------------------------------------------------------
# The tap memories fill the south edge, so scan pins go into the channel
# between tap memories 0 and 1.
set tap_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {g_tap*} [$inst getName]]} {
        set box [$inst getBBox]
        if {[$box yMin] == [[$block getCoreArea] yMin]} {
            lappend tap_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
}
set tap_boxes [lsort -real -index 0 $tap_boxes]
if {[llength $tap_boxes] != 2} {
    utl::error FLW 102 "expected two tap memories on the south edge, found [llength $tap_boxes]"
}
set gap_x0 [lindex $tap_boxes 0 1]
set gap_x1 [lindex $tap_boxes 1 0]

set scan_pins [concat scan_en scan_mode [lreverse [bus scan_in 8]] [lreverse [bus scan_out 8]]]
spread_pins $scan_pins south [expr {$gap_x0 + 2.0}] [expr {$gap_x1 - 2.0}]

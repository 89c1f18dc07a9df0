#==============================================================================
# sram_pins.tcl : SRAM clock advance and pin slacks, one corner
#==============================================================================
# LAYOUT_STAGE   routed database, without .odb, beside LAYOUT_STAGE_CORNER.spef
# STAGE_SDC      constraints to read
# CORNERS        the one corner to time, slow or fast

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(LAYOUT_STAGE)
read_db $stage.odb
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
read_spef ${stage}_$corner.spef

#------------------------------------------------------------------------------
# Clock arrival, without derates
#------------------------------------------------------------------------------
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != 7} { utl::error FLW 150 "expected 7 SRAMs, found [llength $srams]" }

proc mean_arrival {pins} {
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $time}]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
    }
    return [list [expr {$sum / [llength $pins]}] $low $high]
}

set sram_clocks [get_pins -of_objects $srams -filter "name =~ *CLK"]
set flop_clocks {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_clocks $pin
    }
}
lassign [mean_arrival $sram_clocks] sram_mean sram_low sram_high
lassign [mean_arrival $flop_clocks] flop_mean flop_low flop_high
puts [format "sram clock %s: SRAM pins %d mean %.3f (%.3f to %.3f) ns, flops %d mean %.3f (%.3f to %.3f) ns, advance %.3f ns" \
          $corner [llength $sram_clocks] $sram_mean $sram_low $sram_high \
          [llength $flop_clocks] $flop_mean $flop_low $flop_high [expr {$flop_mean - $sram_mean}]]

#------------------------------------------------------------------------------
# Worst slack by pin kind, with the constraints' derates
#------------------------------------------------------------------------------
read_sdc $::env(STAGE_SDC)
set kinds {ADDR {*_ADDR*} DIN {*_DIN*} enables {*_MEN *_WEN *_REN *_CEN} \
           BIST {*_BIST_*} DOUT {*_DOUT*}}
foreach {kind patterns} $kinds {
    set pins {}
    foreach pin [get_pins -of_objects $srams] {
        set name [get_property $pin lib_pin_name]
        if {[string match *CLK $name]} continue
        if {$kind ne "BIST" && [string match *BIST* $name]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend pins $pin; break }
        }
    }
    if {![llength $pins]} { utl::error FLW 151 "no SRAM pins of kind $kind" }
    if {$kind eq "DOUT"} {
        set setup [find_timing_paths -from $pins -path_delay max -sort_by_slack]
        set hold  [find_timing_paths -from $pins -path_delay min -sort_by_slack]
    } else {
        set setup [find_timing_paths -to $pins -path_delay max -sort_by_slack]
        set hold  [find_timing_paths -to $pins -path_delay min -sort_by_slack]
    }
    if {![llength $setup] || ![llength $hold]} { utl::error FLW 152 "no timed paths at SRAM $kind" }
    puts [format "sram pins %s %-7s %4d pins: setup %+.3f ns, hold %+.3f ns" $corner $kind [llength $pins] \
              [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}

#==============================================================================
# pre_cts.tcl : EQIC early clock of the SRAMs
#==============================================================================

# The SRAMs sample address and data late: their views ask 0.85 to 1.20 ns
# of hold on them at the slow corner and allow negative setup. Their clock
# pins are built earlier than the flops by SRAM_CLOCK_ADVANCE, which the
# tree builder takes from these latencies (-latency_as_skew) and then drops.
set advance $::env(SRAM_CLOCK_ADVANCE)
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
                         -filter "name =~ *CLK"]
if {[llength $sram_clock_pins] != 22} {
    utl::error FLW 140 "expected 22 SRAM clock pins, found [llength $sram_clock_pins]"
}
set_clock_latency -$advance $sram_clock_pins
puts [format "sram clock advance: %.2f ns at %d pins" $advance [llength $sram_clock_pins]]

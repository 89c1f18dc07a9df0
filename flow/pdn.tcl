#==============================================================================
# pdn.tcl : EQIC power grid
#==============================================================================

#------------------------------------------------------------------------------
# Supply connections
#------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------
# TopMetal1 straps carry the supply and are the block's supply pins, and
# TopMetal2 stays with the chip. The core has no Metal5 straps because
# Metal5 runs along the rows. Its only join to a rail is a via stack along
# the whole rail, which closes that row to vertical routes, and without it
# the straps keep the TopMetal1 vias off the rails beside them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

#------------------------------------------------------------------------------
# SRAM grids
#------------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4. Metal5 straps cross them at a
# pitch fine enough to land several vias on every pin, and join the TopMetal1
# straps above. The halo stays narrow because a wider one took the vias off
# a whole rail that ran 2 um below tap memory 2.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins -halo {1.0}

add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

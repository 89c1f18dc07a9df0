#==============================================================================
# post_floorplan.tcl : EQIC floorplan hook
#==============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]

#==============================================================================
# post_global_place.tcl : EQIC global placement hook
#==============================================================================

# The slice flops stay FIRM, so that legalization and the wire-length passes
# of detailed placement leave them in their slots. Without that they
# drifted up to six rows in the first trial.
source [file join [file dirname [info script]] place_gates.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] buffer_trees.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] spares.tcl]

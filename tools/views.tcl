#==============================================================================
# views.tcl : EQIC layout tool settings for the timing views
#==============================================================================

# Each input of a gate is timed alone, as sign-off times it. With the
# default, which times inputs that carry one signal as switching together,
# the tool's model writer gave the early arcs of the symbol outputs up to
# 74 ps ahead of sign-off and moved input hold arcs by up to 8 ps.
set_joint_inputs 0

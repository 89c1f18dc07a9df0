#==============================================================================
# account_kinds.tcl : kind of a cell by its name and master
#==============================================================================

# Kinds as the stage table sorts them, so that both count the same cells
proc cell_kind {name cell} {
    if {[string match *antenna* $cell]} { return antenna }
    if {[string match *fill* $cell] || [string match *decap* $cell]} { return fill }
    if {[string match *tap* $cell]} { return tap }
    if {[regexp {^(clkbuf|clkload|ctl_clk_pad)} $name]} { return tree }
    if {[string match *dlygate* $cell] || [regexp {^(hold|port_hold)} $name]} { return hold_delay }
    if {[regexp {^(rebuffer|fanout|load_slew|max_|wire|split|tree_|input|output|gate|clone)} $name]} {
        return repair
    }
    return logic
}

# EQIC release 1.3: sign-off configuration of the metal-only change

include = "signoff/eqic.limits.toml"

# The patched copy of the sources, which make writes into the build folder
design = "$build/eco-src/design.json"

# Every tool's time-out, ten times the default: the rtl check's proof on
# the patched copy's RTL as written did not end at three, and at six it
# ended after about 24 of its 28 minutes in a whole sign-off run (runs
# rtl-02 and rtl-03)
patience = 10

# ctl_clk is clk divided by two outside the block, rising with every other clk edge
related_clocks = [["clk", "ctl_clk"]]

# The build folder, the flow variant of the metal-only change and the
# database of release 1.2 that it starts from
[vars]
build   = "build/flow"
variant = "metal"

[files]
synth = "$build/eco-src/synth/eqic.v"
def   = "$build/results/ihp-sg13g2/eqic/$variant/6_final.def"
gds   = "$build/results/ihp-sg13g2/eqic/$variant/6_final.gds"

# Only the metal layers may change: the spare cells that the patch uses are
# reconnected where they stand
[frozen]
start  = "$build/results/ihp-sg13g2/eqic/eco/6_final.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.3 changes the metal layers of release 1.2 alone, whose base layers are committed to masks"

# The change adds no cell and moves none
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# Modes: functional and scan shift
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The kit's extra rules are left out as at a release of a block of over
# 10,000 cells
[decks]
extra_rules = false

# Both macros simulate on the project's own models, which add planted
# faults and the datasheet's access rules to the kit's behaviour
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$build/eco-src/tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$build/eco-src/tb/sram_models.sv"]

# Resets: assertion and release both sampled by reset_sync
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "outside pins; each reaches only its two-flop reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers and the tester holds both resets still while shifting"

# AXI4-Lite addresses are byte addresses of 32-bit words, and every write
# is taken whole, so the two low address bits and the strobes are not read
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "word-addressed register file whose writes are always whole words, as the interface description gives"

# Scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL has the ports with scan_out tied low"

# Scan ports in functional mode: the chip holds scan_in still and ignores
# scan_out, so they get the budget of the abutting sample port to keep the
# chain ends timed
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 2.9]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.9]

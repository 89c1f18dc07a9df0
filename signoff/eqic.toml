# EQIC block: sign-off configuration of the implementation

include = "signoff/eqic.limits.toml"
design = "design.json"

# ctl_clk is clk divided by two outside the block, rising with every other clk edge
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/flow/synth/eqic.v"
def   = "build/flow/results/ihp-sg13g2/eqic/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/eqic/base/6_final.gds"

# Modes: functional and scan shift
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Resets: asynchronous assertion, release through reset_sync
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

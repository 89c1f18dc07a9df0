# EQIC block: sign-off configuration of the implementation

include = "signoff/eqic.limits.toml"
design = "design.json"

# Every tool's time-out, ten times the default. At the default, and on the
# release 1.3 RTL at three times it, the rtl check's proof on the RTL as
# written did not end, and the check fell back to an optimised read of the
# RTL whose register names do not pair with the netlist's (runs rtl-01 and
# rtl-02); at six it ended after about 24 of its 28 minutes in a whole
# sign-off run (run rtl-03), so ten keeps a margin on a busy machine.
patience = 10

# ctl_clk is clk divided by two outside the block, rising with every other clk edge
related_clocks = [["clk", "ctl_clk"]]

# Power on the workload at the typical corner, the goal of release 1.4:
# 10% below the 73.95 mW of release 1.3 (run release-1.3b). The account of
# the enables (run account-02) aims at 16.28 mW less, 57.67 mW.
[[goal]]
figure = "power_mw"
max = 66.5

# The build folder and the flow variant of the layout to judge: eco is the
# routed design after the ECO stage, base the one before it
[vars]
build   = "build/flow"
variant = "eco"

[files]
synth = "$build/synth/eqic.v"
def   = "$build/results/ihp-sg13g2/eqic/$variant/6_final.def"
gds   = "$build/results/ihp-sg13g2/eqic/$variant/6_final.gds"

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
model = ["tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# Resets: assertion and release both sampled by reset_sync
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "outside pins, sampled for assertion and release only by two-flop reset_sync instances: ctl_rst_n by one, rst_n by ten at six lanes (the datapath, the windows, each lane, the lane reduction and the despreader), whose regions enter and leave reset up to one clk cycle apart, which is harmless by the argument of the specification, section 5"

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

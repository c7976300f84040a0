# ============================================================================
# mlseg.toml : sign-off configuration of the segmentation unit
# ============================================================================

include = "signoff/mlseg.limits.toml"
design  = "design.json"
patience = 4

# axi_clk is clk divided by two outside the block, rising on every second clk edge
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mlseg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mlseg_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift mode
# ----------------------------------------------------------------------------

# The locked budgets bind in func; shift keeps the same delays on the
# functional ports, so that the SDC of both modes shares one port file.

[[timing.port]]
name      = "vec_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "lbl_*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan and resets
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset input is sampled by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the reset ports control the flip-flops directly"

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk flip-flops to the axi_clk ones"

# ============================================================================
# mlseg_metal.toml : sign-off configuration of revision 1, stepping 1
# ============================================================================

include = "signoff/mlseg.limits.toml"
design  = "eco/design_metal.json"
patience = 4

# axi_clk is clk divided by two outside the block, rising on every second clk edge
related_clocks = [["clk", "axi_clk"]]

# The stepping's build folder, whose src holds the patched RTL and testbench
[vars]
build = "build/metal"
base  = "build/flow"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Against revision 1
# ----------------------------------------------------------------------------

[frozen]
start  = "$base/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "stepping 1 changes the metal masks of revision 1 only: every cell, filler cells included, keeps its master, place and orientation, and the change connects spare cells that revision 1 placed"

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

# Scan ports take the vector stream's budget in both modes.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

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

[[allow]]
what   = "constant_output"
names  = ["lbl_data[1]"]
reason = "class bit 1 is held low in the base revision; the final RTL drop uses it for the unreliable class"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[20]", "s_axi_rdata[25]",
          "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "reserved in every register, and zero in ID; ROW_BLOCKS is a multiple of 32, so its low five bits are zero"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and address bits [1:0] are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
          "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
          "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every writable field lies in byte 0, so the upper bytes and their strobes have nothing to write"

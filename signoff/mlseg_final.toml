# ============================================================================
# mlseg_final.toml : sign-off configuration of the final revision
# ============================================================================

include = "signoff/mlseg.limits.toml"
design  = "eco/design_final.json"
patience = 4

# axi_clk is clk divided by two outside the block, rising on every second clk edge
related_clocks = [["clk", "axi_clk"]]

# The final revision's build folder, and the base's that it starts from
[vars]
build = "build/final"
base  = "build/flow"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Against the base
# ----------------------------------------------------------------------------

[frozen]
start  = "$base/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final RTL drop keeps the base's outline, keep-out and pins; the keep-out, macros and grid are compared by scripts/check_floorplan.tcl"

# Utilization by the plan's rule: standard cells over the core less the
# macros and the 200 x 200 um keep-out
[[goal]]
figure = "plan_utilization_pct"
value  = "100 * cell_area_um2 / (core_area_um2 - macro_area_um2 - 40000)"
min    = 53
max    = 57

# The drop's cost against the base at RTL freeze (run r08: 26,303 cells
# after synthesis, 566,055 um2 of standard cells)
[[goal]]
figure = "drop_synth_cells"
value  = "synth_cells - 26303"

[[goal]]
figure = "drop_cell_area_um2"
value  = "cell_area_um2 - 566055"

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
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_rdata[17]", "s_axi_rdata[20]", "s_axi_rdata[25]",
          "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "reserved in every register, and zero in ID; bit 16 carries UNRELIABLE_COUNT in this revision"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and address bits [1:0] are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wstrb[2]", "s_axi_wstrb[3]",
          "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every writable field lies in bits [11:0], which DISTANCE_LIMIT.DIST_MAX fills, so the upper bits and their strobes have nothing to write"

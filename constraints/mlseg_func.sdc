# ==========================================================================
# mlseg_func.sdc : functional mode at 115 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk -period 8.695 [get_ports clk]

# axi_clk is clk divided by two outside the block, rising with every second
# clk edge, so the two are timed as one synchronous pair.
create_clock -name axi_clk -period 17.39 -waveform {0 8.695} [get_ports axi_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Test pins
# --------------------------------------------------------------------------

# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# The flow sets ::mlseg_scan_free before reading this file, which leaves
# scan_en free so that shift paths get hold repair along with the functional
# ones. test_mode stays at 0 there too, because its reset bypass reaches the
# bus outputs through paths that no mode times.
if {![info exists ::mlseg_scan_free] || !$::mlseg_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en changes only around a shift, and shift mode times its setup
    # at the 40 ns shift period. Held to the 3.5 ns vector budget at the
    # functional period, its 4,800 loads bound repair in the flow (r14 trial).
    set_false_path -setup -from [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

source constraints/mlseg_ports.sdc

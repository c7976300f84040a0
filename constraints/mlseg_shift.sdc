# ==========================================================================
# mlseg_shift.sdc : scan shift at 25 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]

# The tester drives both clock ports at 40 ns in phase during shift.
create_clock -name axi_clk -period 40.0 -waveform {0 20.0} [get_ports axi_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Test pins
# --------------------------------------------------------------------------

# Shift holds scan enable and test mode high: the flip-flops take their scan
# inputs, the clock gates pass the clock and the reset synchronizers are
# bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

source constraints/mlseg_ports.sdc

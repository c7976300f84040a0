# ==========================================================================
# check_constraints.tcl : unmatched constraints and unconstrained endpoints
# ==========================================================================

# Usage: CHECK_DB=build/flow/place.odb CHECK_MODE=func openroad -exit flow/check_constraints.tcl

set flow_corners slow
source flow/settings.tcl
read_db $::env(CHECK_DB)

set mode $::env(CHECK_MODE)
set ::mlseg_scan_free 0
set failures 0

# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

# Any warning while the SDC is read means a name that matches nothing or a
# command that did not take.
# The capture hides errors, so the clocks are counted afterwards.
sta::with_output_to_variable sdc_log [list read_sdc constraints/mlseg_$mode.sdc]
set sdc_warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log]
puts "$mode: [llength $sdc_warnings] warning(s) while reading the SDC"
foreach line $sdc_warnings { puts "  $line" }
if {[llength $sdc_warnings]} { incr failures }

set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clock_names ne {axi_clk clk}} {
    puts "$mode: clocks are {$clock_names}, not {axi_clk clk}"
    incr failures
}

# --------------------------------------------------------------------------
# Setup checks
# --------------------------------------------------------------------------

sta::with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -multiple_clock -loops -generated_clocks
}

# Every stage from stitch on holds complete chains, so an open scan pin is
# a fault here, whether or not the timing check lists it.
set open_scan_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend open_scan_pins "[$inst getName]/$pin" }
    }
}
puts "$mode: [llength $open_scan_pins] open scan pins"
foreach name [lrange $open_scan_pins 0 19] { puts "  $name" }
if {[llength $open_scan_pins]} { incr failures }

set problems {}
set heading ""
foreach line [split $setup_log \n] {
    if {$line eq ""} continue
    if {![string match "  *" $line]} {
        set heading $line
        continue
    }
    dict lappend problems $heading [string trim $line]
}

dict for {heading names} $problems {
    puts "$mode: $heading"
    foreach name [lrange $names 0 19] { puts "  $name" }
    if {[llength $names] > 20} { puts "  ... [expr {[llength $names] - 20}] more" }
    incr failures
}

if {$failures} {
    puts "$mode: constraint checks failed"
    exit 1
}
puts "$mode: constraint checks passed"

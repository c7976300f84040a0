# ==========================================================================
# acceptance_demo.tcl : routed-stage checks on a database with faults
# ==========================================================================

source flow/settings.tcl
source flow/antenna.tcl
source flow/acceptance.tcl
read_stage detailed_route
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set demo_dir $build_dir/demo
file mkdir $demo_dir
set antenna_report $demo_dir/antennas.rpt

foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/detailed_route.spef
}

# Diodes are taken out one at a time until a net breaks the rule.
set removed ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    set diode [$inst getName]
    odb::dbInst_destroy $inst
    if {[check_antennas -net $name]} {
        set removed "$diode on $name"
        break
    }
}
if {$removed eq ""} { error "no diode whose removal breaks the antenna rule" }
puts "Diode taken out: $removed"

set failures 0

# Antenna check of the route and ECO stages
if {[catch {require_no_antennas $antenna_report} message]} {
    puts "antenna check failed, as it must: $message"
} else {
    puts "antenna check passed the missing diode"
    incr failures
}

# ECO acceptance. The routed base, before its ECO, has no hold cells of
# its own yet and misses the hold margin.
set missed [misses [figures]]
puts "Figures missed: [join $missed {, }]"
if {"antenna" ni $missed} {
    puts "ECO acceptance kept a result with an antenna violation"
    incr failures
}
if {![llength [lsearch -all -glob $missed "hold *"]]} {
    puts "ECO acceptance did not miss hold on the routed base"
    incr failures
}

if {$failures} { exit 1 }
puts "acceptance-demo: every check failed on its fault, as it must"

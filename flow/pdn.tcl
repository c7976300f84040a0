# ==========================================================================
# pdn.tcl : supply nets, rails, macro straps and TopMetal1 pins
# ==========================================================================

source flow/settings.tcl
read_stage scan

# --------------------------------------------------------------------------
# Supply connections
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The rows of a street are cut off from the channels by the line buffers, so
# the TopMetal1 pitch is a tenth of the column pitch, with one pair of straps
# centred in each street.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
    lappend columns [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set lb_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}
set columns [lsort -unique -real $columns]

set strap_width   2.20
set strap_spacing 5.00
set strap_pitch   [expr {round(([lindex $columns 1] - [lindex $columns 0]) / 10.0 * 200) / 200.0}]
set street_centre [expr {([lindex $columns 0] + $lb_width + [lindex $columns 1]) / 2.0}]
set strap_offset  [expr {fmod($street_centre - $strap_width - $strap_spacing / 2.0, $strap_pitch)}]
set strap_offset  [expr {round($strap_offset * 200) / 200.0}]
puts [format "TopMetal1 straps every %.3f um from %.3f um" $strap_pitch $strap_offset]

# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip
# and stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------

# The SRAMs' supplies are upright Metal4 pins, which the core grid never
# reaches. Metal5 straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 20.0 -offset 4.0 -spacing 3.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage pdn

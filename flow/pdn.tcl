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

# TopMetal1 straps are the block's supply pins. At an 80 um pitch some
# stage channels held one pair only, in a line buffer's halo and past the
# row ends, and VDD dropped 3.4% across the rail fed from one side (r09
# review). At 40 um every channel holds at least three pairs. TopMetal2
# belongs to the chip and stays empty.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strap_width   2.20
set strap_spacing 5.00
set strap_pitch   40.00
set strap_offset  20.00

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# Table and statistics macros
# --------------------------------------------------------------------------

# Their supplies are upright Metal4 pins, which the core grid never reaches.
# Metal5 straps cross them and meet the TopMetal1 straps above.
set lb_master    RM_IHPSG13_2P_512x32_c2_bm_bist
set table_masters [lsearch -all -inline -not $sram_masters $lb_master]

define_pdn_grid -name tables -macro -cells $table_masters -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid tables -layer Metal5 -width 2.20 -pitch 20.0 -offset 4.0 -spacing 3.0

add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# Turned line buffers
# --------------------------------------------------------------------------

# Turned by 90 degrees, a line buffer's supply pins run horizontally on
# Metal4, parallel to Metal5. A TopMetal1 strap that dropped vias onto every
# pin it crossed would put a Metal5 pad on each, and Metal5 is the only
# signal layer across the macro (r07 overflowed there). Metal5 straps lie
# along every fourth pin of each supply instead, joined to it by via arrays
# over its length, and only these straps meet TopMetal1.
set strapped_every 4
set lb_strap_width 2.20

proc supply_lines {master net_pattern} {
    set centres {}
    foreach mterm [$master getMTerms] {
        if {![string match $net_pattern [$mterm getName]]} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            }
        }
    }
    return [lsort -unique -real $centres]
}

set master  [[ord::get_db] findMaster $lb_master]
set lb_long [expr {[$master getWidth] / double($dbu)}]
set lines [dict create VDD [supply_lines $master VDD*] VSS [supply_lines $master VSS!]]

foreach orient {R90 R270} {
    define_pdn_grid -name lb_$orient -macro -cells $lb_master -orient $orient \
        -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
    dict for {net centres} $lines {
        set count 0
        foreach centre [lrange $centres 1 end-1] {
            if {[incr count] % $strapped_every} continue
            # R90 maps the master's x to the placed y; R270 mirrors it.
            set y [expr {$orient eq "R90" ? $centre : $lb_long - $centre}]
            add_pdn_stripe -grid lb_$orient -layer Metal5 -width $lb_strap_width -nets $net \
                -offset $y -pitch $lb_long -number_of_straps 1
        }
    }
    add_pdn_connect -grid lb_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid lb_$orient -layers {Metal5 TopMetal1}
}

pdngen

write_stage pdn

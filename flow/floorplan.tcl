# ==========================================================================
# floorplan.tcl : outline, keep-out, macro tiles, rows and pins
# ==========================================================================

source flow/settings.tcl
read_stage synth

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::dbu)}] }

# --------------------------------------------------------------------------
# Netlist clean-up
# --------------------------------------------------------------------------

# Buffers from ABC are removed so that placement-based repair starts clean.
remove_buffers

# --------------------------------------------------------------------------
# Macros and sizes
# --------------------------------------------------------------------------

proc find_macros {master_pattern name_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {![string match $master_pattern [$master getName]]} continue
        if {![regexp $name_pattern [$inst getName]]} continue
        lappend found $inst
    }
    return $found
}

proc stage_of {inst} {
    if {![regexp {g_stage\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "[$inst getName] has no stage index"
    }
    return $index
}

proc only_one {insts what} {
    if {[llength $insts] != 1} { error "expected one $what, found [llength $insts]" }
    return [lindex $insts 0]
}

set line_buffers [find_macros RM_IHPSG13_2P_512x32* {u_lb[12]\M}]
set table_macros [find_macros RM_IHPSG13_1P_256x48* {u_lt[01]\M}]
set stats_macros [find_macros RM_IHPSG13_1P_256x64* {u_st[01]\M}]

if {[llength $line_buffers] != 10 || [llength $table_macros] != 2 || [llength $stats_macros] != 2} {
    error "macros found: [llength $line_buffers] line buffers, [llength $table_macros] tables,\
        [llength $stats_macros] statistics"
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

lassign [master_size [lindex $line_buffers 0]] lb_width lb_height
lassign [master_size [lindex $table_macros 0]] lt_width lt_height
lassign [master_size [lindex $stats_macros 0]] st_width st_height

set grid        [expr {[$tech getManufacturingGrid] / double($dbu)}]
set site_width  0.48

proc snap {value {step ""}} {
    if {$step eq ""} { set step $::grid }
    return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Line buffers stand turned by 90 degrees, so their pin edge is a long side
# and a stage tile is a channel between two upright macros.
lassign [master_size [lindex $line_buffers 0]] lb_long lb_short

# The die is fixed at RTL freeze: at most 3,000,000 um2 and 1.4 : 1 within
# 0.05. Two tile rows and the spine between them set the height, and the
# width then follows from the area. The global router sees the spine as the
# only horizontal passage between stage channels, and at 64 um it ran one
# track short at two walls (r11).
set edge_margin    2.0
set spine_height  70.0
set die_area_max  3.0e6
set die_height [snap [expr {2 * $edge_margin + 2 * $lb_long + $spine_height}]]
set die_width  [expr {floor($die_area_max / $die_height / $site_width) * $site_width}]
set die_width  [snap [expr {$die_width - 2 * $site_width}] $site_width]

set core_x0 $edge_margin
set core_y0 $edge_margin
set core_x1 [expr {$die_width - $edge_margin}]
set core_y1 [expr {$die_height - $edge_margin}]

# Neighbouring macros stand at least 10 um apart, since macros that meet edge
# to edge short their Metal4 supply pins (r04). The extra half micrometre
# leaves room for moving a line buffer onto the track grid.
set tile_gap     10.5
set keepout_gap   5.0
set halo          5.0

# The top row holds stage 1, the table tile and stage 5. Its stage channels
# are narrower than the bottom row's, so that the table tile leaves a
# passage beside the statistics macros, which span it otherwise.
set top_channel 165.0
set top_tile    [expr {2 * $lb_short + $top_channel}]
# The table tile's macros stand back from stage 1's line buffer by a wider
# gap, which carries the wires that reach the west ends of its channels
# (r11 overflowed the 10.5 um gap by one track).
set table_west_gap 15.0
set table_width [expr {$core_x1 - $core_x0 - 2 * $top_tile - $tile_gap - $table_west_gap}]

# The bottom row holds stages 2 to 4 east of the keep-out, and its channels
# take the whole row.
set bottom_x0      [expr {$keepout_size + $keepout_gap}]
set bottom_tile    [expr {($core_x1 - $bottom_x0 - 2 * $tile_gap) / 3.0}]
set bottom_channel [expr {$bottom_tile - 2 * $lb_short}]

set bottom_y $core_y0
set top_y    [expr {$core_y0 + $lb_long + $spine_height}]

puts [format "Die %.2f x %.2f um (%.4f : 1, %.0f um2)" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
puts [format "Channels %.2f um (top) and %.2f um (bottom), table tile %.2f um, passage %.2f um" \
    $top_channel $bottom_channel $table_width [expr {$table_width - $st_width}]]

set macro_area [expr {10 * $lb_long * $lb_short + 2 * $lt_width * $lt_height + 2 * $st_width * $st_height}]
set free_area  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area - $keepout_size * $keepout_size}]
puts [format "Free area %.0f um2" $free_area]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site CoreSite

# The platform's tracks miss the cell grid, so Metal1 to Metal5 get tracks
# that match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------

# The chip's process monitor sits here, so no cell, wire or pin may enter it
# on any layer.
set keepout [list 0 0 [um $keepout_size] [um $keepout_size]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$keepout
}

# --------------------------------------------------------------------------
# Macro placement
# --------------------------------------------------------------------------

# A turned line buffer's pins lie on its long side, each 0.26 um deep, so
# the macro is moved by less than a track until a Metal2 track runs through
# them (r09 left stage 2's lb1 with every pin off the grid).
proc pin_depth_centre {inst orientation} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
            }
        }
    }
    error "[$inst getName] has no signal pin"
}

proc on_track {inst x orientation} {
    set depth [pin_depth_centre $inst $orientation]
    set width [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
    set pin_x [expr {$orientation eq "R90" ? $x + $width - $depth : $x + $depth}]
    set track [expr {round($pin_x / $::site_width) * $::site_width}]
    return [expr {$x + $track - $pin_x}]
}

proc fix_macro {inst x y orientation} {
    if {$orientation in {R90 R270}} { set x [on_track $inst $x $orientation] }
    set x [snap $x]
    set y [snap $y]
    $inst setOrient $orientation
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus LOCKED
    puts [format "  %-44s %-4s %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

# Tile origin of each stage index. The cascade runs from stage 1 in the
# north-west, beside the vector pins, down the bottom row from west to east
# and up to stage 5 in the north-east, beside the label pins.
set table_x [expr {$core_x0 + $top_tile + $table_west_gap}]
set stage_origin [list \
    0 [list $core_x0 $top_y] \
    1 [list $bottom_x0 $bottom_y] \
    2 [list [expr {$bottom_x0 + $bottom_tile + $tile_gap}] $bottom_y] \
    3 [list [expr {$bottom_x0 + 2 * ($bottom_tile + $tile_gap)}] $bottom_y] \
    4 [list [expr {$table_x + $table_width + $tile_gap}] $top_y]]

# In each tile lb1 stands west with its pins to the east (R90) and lb2 east
# with its pins to the west (R270), both facing the channel.
puts "Macro placement"
foreach inst $line_buffers {
    set stage [stage_of $inst]
    lassign [dict get $stage_origin $stage] x y
    set tile [expr {$y == $top_y ? $top_tile : $bottom_tile}]
    if {[string match *u_lb1* [$inst getName]]} {
        fix_macro $inst $x $y R90
    } else {
        fix_macro $inst [expr {$x + $tile - $lb_short}] $y R270
    }
}

# The table tile stacks the table pair over the spine and the statistics
# pair under the north edge, each pair facing a channel of its own. Both
# pairs stand against the tile's west side, so the space east of the tables
# and the passage east of the statistics macros form one corridor from the
# spine to the north edge, which carries the statistics unit's connections
# and the clock entry.
set table_gap   10.0
set stats_y1    [expr {$core_y1 - $st_height}]
set table_room  [expr {$lb_long - 4 * $lt_height - $table_gap}]
set stats_channel 140.0
set table_channel [expr {$table_room - $stats_channel}]
set stats_y0    [expr {$stats_y1 - $stats_channel - $st_height}]
set table_y1    [expr {$top_y + $lt_height + $table_channel}]
puts [format "Table tile: table channel %.2f um, statistics channel %.2f um" $table_channel $stats_channel]

fix_macro [only_one [find_macros * {u_lt0\M}] lt0] $table_x $top_y    MX
fix_macro [only_one [find_macros * {u_lt1\M}] lt1] $table_x $table_y1 R0
fix_macro [only_one [find_macros * {u_st0\M}] st0] $table_x $stats_y0 MX
fix_macro [only_one [find_macros * {u_st1\M}] st1] $table_x $stats_y1 R0

# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

# Rows that reach into the keep-out start east of it instead, with room for
# the NWell that a cell draws beyond its own edge (r04 had fill cells' NWell
# 0.24 um inside). The first row over the keep-out would otherwise get a
# rail too close to it for pdngen to keep.
set well_margin   2.0
set site_step     [um $site_width]
set keepout_north [um [expr {$keepout_size + $well_margin}]]
set keepout_east  [expr {int(ceil([um [expr {$keepout_size + $well_margin}]] / double($site_step))) * $site_step}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_north || [$box xMin] >= $keepout_east} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set sites  [expr {([$box xMax] - $keepout_east) / $site_step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $keepout_east [$box yMin] $orient HORIZONTAL $sites $site_step
}

# Rows narrower than this, between the keep-out and the first line buffer,
# would get no strap and hold little.
set row_min_width 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

proc span {low high} { return [format "%.2f-%.2f" $low $high] }

# Each pin group sits where its edge meets logic: the vector pins between
# the keep-out and stage 1's line buffer, the label pins at the east end of
# the spine, the bus pins over stage 1's channel, the clock and reset pins
# over the passage beside the statistics macros and the scan pins over
# stage 5's channel.
set pin_margin   5.0
set spine_low    [expr {$bottom_y + $lb_long}]
set stage1_x     [expr {$core_x0 + $lb_short}]
set stage5_x     [expr {[lindex [dict get $stage_origin 4] 0] + $lb_short}]
set passage_x    [expr {$table_x + $st_width}]

set_io_pin_constraint -region left:[span [expr {$keepout_size + $pin_margin}] [expr {$top_y - $pin_margin}]] \
    -pin_names [port_names {vec_valid vec_data[*] vec_ready}]
set_io_pin_constraint -region right:[span [expr {$spine_low + $pin_margin}] [expr {$top_y - $pin_margin}]] \
    -pin_names [port_names {lbl_valid lbl_data[*] lbl_ready}]
set_io_pin_constraint -region top:[span [expr {$stage1_x + $pin_margin}] [expr {$stage1_x + $top_channel - $pin_margin}]] \
    -pin_names [port_names {s_axi_*}]
set_io_pin_constraint -region top:[span [expr {$passage_x + $pin_margin}] [expr {$passage_x + $table_width - $st_width - $pin_margin}]] \
    -pin_names [port_names {clk axi_clk rst_n axi_rst_n}]
set_io_pin_constraint -region top:[span [expr {$stage5_x + $pin_margin}] [expr {$stage5_x + $top_channel - $pin_margin}]] \
    -pin_names [port_names {scan_en test_mode scan_in[*] scan_out[*]}]

place_pins -hor_layers Metal3 -ver_layers Metal2 \
    -exclude left:0-$keepout_size -exclude bottom:0-$keepout_size

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set_routing

report_design_area
write_stage floorplan

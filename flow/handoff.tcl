# ==========================================================================
# handoff.tcl : hand-off views of the final block
# ==========================================================================

# Usage: HANDOFF_VIEW=layout openroad -exit flow/handoff.tcl
#        HANDOFF_VIEW=spef|liberty HANDOFF_CORNER=slow|typ|fast openroad ...
#        HANDOFF_VIEW=sdc HANDOFF_MODE=func|shift openroad ...

proc require_env {name} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    return $::env($name)
}

# The Liberty view of a corner must come from a session with that corner
# alone loaded, since with several loaded every view takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
set view [require_env HANDOFF_VIEW]
switch $view {
    layout {
        set flow_corners slow
    }
    spef - liberty {
        set handoff_corner [require_env HANDOFF_CORNER]
        set flow_corners   [list $handoff_corner]
    }
    sdc {
        set handoff_mode [require_env HANDOFF_MODE]
        set flow_corners {slow typ fast}
    }
    default {
        error "unknown hand-off view '$view'"
    }
}
source flow/settings.tcl

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_stage final
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Corner RC
# --------------------------------------------------------------------------

# The kit's rules hold a single nominal model (index 0). Sign-off extracts
# with it once and derives its corners by scaling every capacitance, ground
# and coupling alike, by 1.12 at slow and 0.88 at fast, with the resistance
# left nominal. Each corner's SPEF is scaled the same way, so that the views
# carry the wire delays that the block was signed off with.
set rules_file $platform_dir/IHP_rcx_patterns.rules
set cap_scale  {slow 1.12 typ 1.00 fast 0.88}

proc spef_file {corner} {
    return $::handoff_dir/mlseg_$corner.spef
}

proc rc_note {corner} {
    format "%s corner: capacitance of %s x %.2f, resistance nominal" \
        $corner [file tail $::rules_file] [dict get $::cap_scale $corner]
}

# --------------------------------------------------------------------------
# Output files
# --------------------------------------------------------------------------

# Every view is written to NAME.tmp and renamed once complete, so that a
# failed session leaves no newer file for make to take as built.
proc publish {path} {
    file rename -force $path.tmp $path
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

proc replace_once {var pattern replacement} {
    upvar 1 $var text
    if {![regsub $pattern $text $replacement text]} {
        error "no match for '$pattern'"
    }
}

# --------------------------------------------------------------------------
# Parasitics of one corner
# --------------------------------------------------------------------------

if {$view eq "spef"} {
    set scale [dict get $cap_scale $handoff_corner]
    set spef  [spef_file $handoff_corner]

    define_process_corner -ext_model_index 0 $handoff_corner
    extract_parasitics -ext_model_file $rules_file
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $spef.tmp

    set text [read_text $spef.tmp]
    replace_once text {\*DESIGN_FLOW[^\n]*\n} "&// [rc_note $handoff_corner]\n"
    write_text $spef.tmp $text
    publish $spef
}

# --------------------------------------------------------------------------
# Layout views
# --------------------------------------------------------------------------

if {$view eq "layout"} {
    # Keep-out obstructions
    # The routing obstructions over the keep-out are removed before the
    # abstract is written. Left in, their TopMetal2 square would close
    # TopMetal2 over the whole block, where the chip's grid reaches the
    # supply straps.
    set keepout_edge [expr {round($keepout_size * $dbu)}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list 0 0 $keepout_edge $keepout_edge]} {
            error "obstruction on [[$box getTechLayer] getName] outside the keep-out square"
        }
        odb::dbObstruction_destroy $obstruction
    }

    # Abstract
    set lef_file $handoff_dir/mlseg.lef
    write_abstract_lef -bloat_occupied_layers $lef_file.tmp

    # Obstructions
    # Every occupied layer is closed over the block bounds, except the
    # keep-out square, which is left open for the chip's monitor.
    set lef [read_text $lef_file.tmp]
    if {![regexp {\n  OBS\n.*?\n  END\n} $lef obs_section]} {
        error "$lef_file.tmp has no OBS section"
    }
    set bounds [$block getBBox]
    lassign [lmap value [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax] $keepout_edge] {
        format %.3f [expr {$value / double($dbu)}]
    }] left bottom right top keepout
    set obs "\n  OBS\n"
    foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} $obs_section] {
        append obs "    LAYER $layer ;\n"
        append obs "      RECT $keepout $bottom $right $top ;\n"
        append obs "      RECT $left $keepout $keepout $top ;\n"
    }
    append obs "  END\n"
    replace_once lef {\n  OBS\n.*?\n  END\n} $obs
    write_text $lef_file.tmp $lef
    publish $lef_file

    # Netlists
    write_verilog $handoff_dir/mlseg.v.tmp
    publish $handoff_dir/mlseg.v
    write_verilog -include_pwr_gnd $handoff_dir/mlseg_pg.v.tmp
    publish $handoff_dir/mlseg_pg.v
}

# --------------------------------------------------------------------------
# Liberty view of one corner
# --------------------------------------------------------------------------

if {$view eq "liberty"} {
    set spef     [spef_file $handoff_corner]
    set lib_file $handoff_dir/mlseg_$handoff_corner.lib

    # Parasitics and constraints
    # The SPEF is read before the constraints, so that the port budgets take
    # their reference register from the routed clock arrivals as in
    # sign-off, and once more after them, because a load set after the
    # first read is timed wrongly until the SPEF is read again. The timing
    # model leaves out the ports' driving cell, because write_timing_model
    # counts the clock port's driver into every arc.
    read_spef $spef
    set ::mlseg_no_driver  1
    set ::clock_tree_built 1
    read_constraints 0
    read_spef $spef
    report_parasitic_annotation

    # Timing model
    write_timing_model -library_name mlseg_$handoff_corner $lib_file.tmp
    set lib [read_text $lib_file.tmp]
    replace_once lib {comment\s*:\s*"";} "comment : \"func mode, [rc_note $handoff_corner]\";"

    # Cell area
    # The area is that of the die, and the attribute gets the semicolon that
    # write_timing_model leaves off.
    set die  [$block getDieArea]
    set area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
    replace_once lib {area : [0-9.]+ *\n} [format "area : %.3f;\n" $area]

    # Supply pins
    # write_timing_model gives the supply ports as plain inputs. They become
    # pg_pin groups under a voltage map, so that no tool takes them for data.
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $lib match supply_voltage]} {
        error "$lib_file.tmp gives no nom_voltage"
    }
    set voltage_maps ""
    foreach net [$block getNets] {
        switch [$net getSigType] {
            POWER   { lassign [list primary_power $supply_voltage] pg_type level }
            GROUND  { lassign [list primary_ground 0.0] pg_type level }
            default { continue }
        }
        set name [$net getName]
        append voltage_maps "  voltage_map ($name, $level);\n"
        replace_once lib [format {pin\("%s"\) \{[^\}]*\}} $name] \
            "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    }
    replace_once lib {nom_voltage[^\n]*\n} "&$voltage_maps"

    write_text $lib_file.tmp $lib
    publish $lib_file
}

# --------------------------------------------------------------------------
# SDC of one mode
# --------------------------------------------------------------------------

if {$view eq "sdc"} {
    set sdc_file $handoff_dir/mlseg_$handoff_mode.sdc

    # Parasitics
    # The SPEFs come first, so that each port budget is tied to the register
    # nearest the mean clock arrival of the routed trees, at all three corners.
    foreach corner $flow_corners {
        read_spef -corner $corner [spef_file $corner]
    }

    # Constraints
    # The hand-off SDC keeps the ports' driving cell and loads, unlike the
    # timing models, because it states the conditions of the block's sign-off.
    set ::clock_tree_built 1
    set ::mlseg_scan_free  0
    read_sdc constraints/mlseg_$handoff_mode.sdc

    write_sdc -no_timestamp $sdc_file.tmp
    publish $sdc_file
}

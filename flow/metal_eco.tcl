# ==========================================================================
# metal_eco.tcl : stepping 1 netlist change on spare cells
# ==========================================================================

source flow/settings.tcl
read_db $::env(METAL_BASE)

set block [ord::get_db_block]
set touched {}

# --------------------------------------------------------------------------
# Netlist access
# --------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin is not connected" }
    return $net
}

proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    return [$bterm getNet]
}

proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name exists" }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

# Connects one pin, and counts both its old and its new net as changed. A
# spare cell that is put to use may be touched from then on.
# A net that loses a pin is routed again in full; one that only gains pins
# keeps its wire and gets a branch to each new pin (flow/metal_route.tcl).
set lost  {}
set added {}
proc hook {name pin net} {
    set inst  [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        if {[lsearch -exact $::lost $old] < 0} { lappend ::lost $old }
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    dict lappend ::added [$net getName] [list $name $pin]
}

# A synthesized gate is used by name, so its master is checked first.
proc expect_master {name master} {
    set found [[[find_inst $name] getMaster] getName]
    if {![string match $master $found]} { error "$name is $found, expected $master" }
}

# --------------------------------------------------------------------------
# Signals of the change
# --------------------------------------------------------------------------

# Register file decodes, named by their synthesized drivers
expect_master _26458_ sg13g2_inv_*
expect_master _26446_ sg13g2_nor2_*
expect_master _26453_ sg13g2_nor2_*
expect_master _23261_ sg13g2_inv_*
expect_master _23267_ sg13g2_nand4_*
expect_master _23272_ sg13g2_nor3_*

set read_load     [pin_net _26458_ Y]
set select_id     [pin_net _26446_ Y]
set select_status [pin_net _26453_ Y]
set write_index2_n [pin_net _23261_ Y]
set write_other_n  [pin_net _23267_ Y]
set write_commit0  [pin_net _23272_ Y]

set rdata3_flop  {u_regs.s_axi_rdata\[3\]$_DFFE_PN0P_}
set rdata12_flop {u_regs.s_axi_rdata\[12\]$_DFFE_PN0P_}
set min_run_flop {u_regs.reg_min_run\[0\]$_DFFE_PN0P_}
set rdata3_next  [pin_net $rdata3_flop D]
set rdata12_next [pin_net $rdata12_flop D]
set min_run_next [pin_net $min_run_flop D]
set min_run_raw  [pin_net $min_run_flop Q]
set write_data3  [pin_net {u_regs.write_data\[3\]$_DFFE_PP_} Q]
# The label port's own nets are tapped at the east edge, beside the spare
# groups of the output port, rather than at lbl_valid's flip-flop, where
# the neighbouring wires left no clean way in (trial on t1).
set label_valid  [port_net lbl_valid]
set label_ready  [port_net lbl_ready]

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# A spare output has no net in revision 1, so the router was free to run
# Metal2 across it. Metal2 runs upright, so a cell whose output pin is
# crossed by other wires over its whole width has no way up without moving
# one of them. Such cells are found from the wires and passed over. A role
# takes the first free cell of its kind from its groups, in the order given.
# An inverter may also be a group's XNOR2, whose second input stays on the
# group's tie.
set dbu       [$block getDbUnitsPerMicron]
set bin_size  [expr {10 * $dbu}]
set spacing   [expr {round(0.21 * $dbu)}]
set via_width [expr {round(0.38 * $dbu)}]
set output_bins {}
set output_pins {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_dff [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set key [$inst getName]/[[$iterm getMTerm] getName]
        set box [$iterm getBBox]
        set pin [list $key [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set output_pins $key [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
            for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
                dict lappend output_bins $bx,$by $pin
            }
        }
    }
}

# Wires over each spare output, as x spans widened by the spacing rule. The
# groups' tie nets are left out, since a tie net that reaches a used cell
# is routed again with the change.
set crossings {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [string match spare_* [$net getName]]} continue
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
        set item [odb::dbWirePathShape]
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] ne "Metal2"} continue
            set x0 [expr {[$shape xMin] - $spacing}]
            set y0 [expr {[$shape yMin] - $spacing}]
            set x1 [expr {[$shape xMax] + $spacing}]
            set y1 [expr {[$shape yMax] + $spacing}]
            for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
                for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                    if {![dict exists $output_bins $bx,$by]} continue
                    foreach pin [dict get $output_bins $bx,$by] {
                        lassign $pin name px0 py0 px1 py1
                        if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                            dict lappend crossings $name [list $x0 $x1 [$net getName]]
                        }
                    }
                }
            }
        }
    }
}

# A pin is covered when no gap of a via's width is left across it.
set covered {}
dict for {key spans} $crossings {
    lassign [dict get $output_pins $key] name px0 - px1
    set edge $px0
    set widest 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        set widest [expr {max($widest, min($x0, $px1) - $edge)}]
        set edge [expr {max($edge, $x1)}]
    }
    set widest [expr {max($widest, $px1 - $edge)}]
    if {$widest < $via_width} {
        foreach net [lsort -unique [lmap span $spans { lindex $span 2 }]] { dict lappend covered $name "$key:$net" }
    }
}
puts "Spare outputs covered by other wires: [dict size $covered] of [dict size $output_pins]"

set taken {}
proc take {groups kind} {
    set kinds [expr {$kind eq "inv" ? {inv0 inv1 xnor2} : [list $kind]}]
    foreach group $groups {
        foreach each $kinds {
            set name ${group}_$each
            if {[lsearch -exact $::taken $name] >= 0} continue
            find_inst $name
            if {[dict exists $::covered $name]} {
                puts "Spare $name passed over: [join [dict get $::covered $name]] covered"
                continue
            }
            lappend ::taken $name
            return $name
        }
    }
    error "no free $kind in $groups"
}

set regs_groups   $::env(METAL_REGS_GROUPS)
set status_groups $::env(METAL_STATUS_GROUPS)
set stall_groups  $::env(METAL_STALL_GROUPS)
set clear_groups  $::env(METAL_CLEAR_GROUPS)

# --------------------------------------------------------------------------
# ID stepping field
# --------------------------------------------------------------------------

# ID bit 12 reads 1: the read data's next value gains load AND id select.
set id_aoi [take $regs_groups aoi21]
set id_inv [take $regs_groups inv]
set rdata12_next_n [new_net metal_rdata12_next_n]
set rdata12_new    [new_net metal_rdata12_next]
hook $id_aoi A1 $read_load
hook $id_aoi A2 $select_id
hook $id_aoi B1 $rdata12_next
hook $id_aoi Y  $rdata12_next_n
hook $id_inv  A  $rdata12_next_n
hook $id_inv  Y  $rdata12_new
hook $rdata12_flop D $rdata12_new

# --------------------------------------------------------------------------
# MIN_RUN reset value
# --------------------------------------------------------------------------

# The flip-flop holds bit 0 inverted, so that its reset to 0 reads 1. An
# XNOR with one input on its group's tie serves as each inverter. The scan
# chain stays on the flip-flop's own output.
set min_run_in  [take $regs_groups xnor2]
set min_run_out [take $status_groups xnor2]
set min_run_stored [new_net metal_min_run_stored]
set min_run_value  [new_net metal_min_run_value]
hook $min_run_in A $min_run_next
hook $min_run_in Y $min_run_stored
hook $min_run_flop D $min_run_stored

foreach iterm [$min_run_raw getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set load [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    hook [$load getName] $pin $min_run_value
}
hook $min_run_out A $min_run_raw
hook $min_run_out Y $min_run_value

# --------------------------------------------------------------------------
# LABEL_STALL clear request
# --------------------------------------------------------------------------

# stall_clear = write to STATUS, byte 0 strobed, data bit 3 set
set decode_nor  [take $regs_groups nor2]
set decode_nand [take $regs_groups nand2]
set data3_inv   [take $regs_groups inv]
set clear_nor   [take $status_groups nor2]
set status_index   [new_net metal_status_index]
set status_write_n [new_net metal_status_write_n]
set write_data3_n  [new_net metal_write_data3_n]
set stall_clear    [new_net metal_stall_clear]
hook $decode_nor  A $write_index2_n
hook $decode_nor  B $write_other_n
hook $decode_nor  Y $status_index
hook $decode_nand A $status_index
hook $decode_nand B $write_commit0
hook $decode_nand Y $status_write_n
hook $data3_inv  A $write_data3
hook $data3_inv  Y $write_data3_n
hook $clear_nor A $status_write_n
hook $clear_nor B $write_data3_n
hook $clear_nor Y $stall_clear

# Two signals cross the die between the register file and the label pins:
# the clear request east and the flag west. Each is driven by a buffer in
# its own group and again by one in a spine group half way, which keeps
# every net of the crossing well under the 300 fF load limit (the clear
# request straight from its NOR2 read 333 fF on r30's layout).
set mid_groups $::env(METAL_MID_GROUPS)
proc crossing {net groups mid_groups name} {
    set near [take $groups buf]
    set half [take $mid_groups buf]
    set first  [new_net ${name}_near]
    set second [new_net ${name}_far]
    hook $near A $net
    hook $near X $first
    hook $half A $first
    hook $half X $second
    return $second
}
set stall_clear_far [crossing $stall_clear $status_groups $mid_groups metal_stall_clear]

# --------------------------------------------------------------------------
# LABEL_STALL flag
# --------------------------------------------------------------------------

# seen <= stall_clear
# stall_flag <= stall | (stall_flag & ~(stall_clear & ~seen))
#
# An input port meets a buffer before any logic, so lbl_ready reaches the
# stall term through a spare buffer beside its port net; taken behind the
# port's own input buffer it would load the lbl_ready input path, the
# tightest of the port budgets.
set ready_buf [take $stall_groups buf]
set label_ready_buffered [new_net metal_label_ready]
hook $ready_buf A $label_ready
hook $ready_buf X $label_ready_buffered

set flag_flop [take $stall_groups dff]
set valid_inv [take $stall_groups inv]
set stall_nor [take $stall_groups nor2]
set flag_aoi  [take $stall_groups aoi21]
set flag_inv  [take $stall_groups inv]
set seen_flop [take $clear_groups dff]
set seen_inv  [take $clear_groups inv]
set keep_nand [take $clear_groups nand2]
set clear_seen   [pin_net $seen_flop Q]
set stall_flag   [pin_net $flag_flop Q]
set clear_seen_n [new_net metal_clear_seen_n]
set clear_keep   [new_net metal_clear_keep]
set label_valid_n [new_net metal_label_valid_n]
set label_stall  [new_net metal_label_stall]
set flag_next_n  [new_net metal_stall_flag_next_n]
set flag_next    [new_net metal_stall_flag_next]
touch $clear_seen
touch $stall_flag

hook $seen_flop   D $stall_clear_far
hook $seen_inv  A $clear_seen
hook $seen_inv  Y $clear_seen_n
hook $keep_nand A $stall_clear_far
hook $keep_nand B $clear_seen_n
hook $keep_nand Y $clear_keep

hook $valid_inv  A $label_valid
hook $valid_inv  Y $label_valid_n
hook $stall_nor  A $label_valid_n
hook $stall_nor  B $label_ready_buffered
hook $stall_nor  Y $label_stall
hook $flag_aoi A1 $stall_flag
hook $flag_aoi A2 $clear_keep
hook $flag_aoi B1 $label_stall
hook $flag_aoi Y  $flag_next_n
hook $flag_inv  A  $flag_next_n
hook $flag_inv  Y  $flag_next
hook $flag_flop   D  $flag_next

# --------------------------------------------------------------------------
# STATUS bit 3 read
# --------------------------------------------------------------------------

# The read data's next value gains load AND STATUS select AND flag.
set read_nand  [take $status_groups nand2]
set read_inv   [take $status_groups inv]
set rdata3_aoi [take $status_groups aoi21]
set rdata3_inv [take $status_groups inv]
set status_flag_n [new_net metal_status_flag_n]
set status_flag   [new_net metal_status_flag]
set rdata3_next_n [new_net metal_rdata3_next_n]
set rdata3_new    [new_net metal_rdata3_next]
hook $read_nand A $select_status
hook $read_nand B [crossing $stall_flag $stall_groups $mid_groups metal_stall_flag]
hook $read_nand Y $status_flag_n
hook $read_inv  A $status_flag_n
hook $read_inv  Y $status_flag
hook $rdata3_aoi A1 $read_load
hook $rdata3_aoi A2 $status_flag
hook $rdata3_aoi B1 $rdata3_next
hook $rdata3_aoi Y  $rdata3_next_n
hook $rdata3_inv  A  $rdata3_next_n
hook $rdata3_inv  Y  $rdata3_new
hook $rdata3_flop D $rdata3_new

# --------------------------------------------------------------------------
# Wires of the changed nets
# --------------------------------------------------------------------------

# A net that only gains pins keeps its wire, and metal_taps.txt lists its
# new pins for the route, where that wire reaches Metal3, since the branch
# joins it there (flow/metal_route.tcl). Every other changed net loses its
# wire and is routed again in full.
proc reaches_metal3 {wire} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
        set item [odb::dbWirePathShape]
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 3} { return 1 }
        }
    }
    return 0
}

set changed {}
set taps {}
foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        error "[$net getName] is left without pins"
    }
    lappend changed [$net getName]
    if {[$net getWire] eq "NULL"} continue
    if {[lsearch -exact $lost $net] < 0 && [dict exists $added [$net getName]] &&
        [reaches_metal3 [$net getWire]]} {
        lappend taps [concat [list [$net getName]] [join [dict get $added [$net getName]]]]
        continue
    }
    odb::dbWire_destroy [$net getWire]
}

set out [open $build_dir/metal_nets.txt w]
puts $out [join [lsort $changed] \n]
close $out
set out [open $build_dir/metal_taps.txt w]
puts $out [join [lsort -index 0 $taps] \n]
close $out
puts "Changed nets: [llength $changed], [llength $taps] of them keep their wires and gain branches"

# The spare cells that the change uses, for the run record and for the
# groups that a later stepping still finds full.
set out [open $build_dir/metal_spares.txt w]
foreach name [lsort $taken] {
    puts $out "$name\t[[[find_inst $name] getMaster] getName]"
}
close $out
set groups [lsort -unique [lmap name $taken { regsub {_[^_]+$} $name {} }]]
puts "Spare cells used: [llength $taken], from [llength $groups] groups: $groups"

write_db $build_dir/metal_edit.odb
write_def $build_dir/metal_edit.def

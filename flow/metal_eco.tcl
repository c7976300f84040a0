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
proc hook {name pin net} {
    set inst  [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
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
# Spare groups
# --------------------------------------------------------------------------

set stall_group  $::env(METAL_STALL_GROUP)
set clear_group  $::env(METAL_CLEAR_GROUP)
set regs_group   $::env(METAL_REGS_GROUP)
set status_group $::env(METAL_STATUS_GROUP)

# --------------------------------------------------------------------------
# ID stepping field
# --------------------------------------------------------------------------

# ID bit 12 reads 1: the read data's next value gains load AND id select.
set rdata12_next_n [new_net metal_rdata12_next_n]
set rdata12_new    [new_net metal_rdata12_next]
hook ${regs_group}_aoi21 A1 $read_load
hook ${regs_group}_aoi21 A2 $select_id
hook ${regs_group}_aoi21 B1 $rdata12_next
hook ${regs_group}_aoi21 Y  $rdata12_next_n
hook ${regs_group}_inv1  A  $rdata12_next_n
hook ${regs_group}_inv1  Y  $rdata12_new
hook $rdata12_flop D $rdata12_new

# --------------------------------------------------------------------------
# MIN_RUN reset value
# --------------------------------------------------------------------------

# The flip-flop holds bit 0 inverted, so that its reset to 0 reads 1. An
# XNOR with one input on its group's tie serves as each inverter. The scan
# chain stays on the flip-flop's own output.
set min_run_stored [new_net metal_min_run_stored]
set min_run_value  [new_net metal_min_run_value]
hook ${regs_group}_xnor2 A $min_run_next
hook ${regs_group}_xnor2 Y $min_run_stored
hook $min_run_flop D $min_run_stored

foreach iterm [$min_run_raw getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set load [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    hook [$load getName] $pin $min_run_value
}
hook ${status_group}_xnor2 A $min_run_raw
hook ${status_group}_xnor2 Y $min_run_value

# --------------------------------------------------------------------------
# LABEL_STALL clear request
# --------------------------------------------------------------------------

# stall_clear = write to STATUS, byte 0 strobed, data bit 3 set
set status_index   [new_net metal_status_index]
set status_write_n [new_net metal_status_write_n]
set write_data3_n  [new_net metal_write_data3_n]
set stall_clear    [new_net metal_stall_clear]
hook ${regs_group}_nor2  A $write_index2_n
hook ${regs_group}_nor2  B $write_other_n
hook ${regs_group}_nor2  Y $status_index
hook ${regs_group}_nand2 A $status_index
hook ${regs_group}_nand2 B $write_commit0
hook ${regs_group}_nand2 Y $status_write_n
hook ${regs_group}_inv0  A $write_data3
hook ${regs_group}_inv0  Y $write_data3_n
hook ${status_group}_nor2 A $status_write_n
hook ${status_group}_nor2 B $write_data3_n
hook ${status_group}_nor2 Y $stall_clear

# --------------------------------------------------------------------------
# LABEL_STALL flag
# --------------------------------------------------------------------------

# seen <= stall_clear
# stall_flag <= stall | (stall_flag & ~(stall_clear & ~seen))
set clear_seen   [pin_net ${clear_group}_dff Q]
set stall_flag   [pin_net ${stall_group}_dff Q]
set clear_seen_n [new_net metal_clear_seen_n]
set clear_keep   [new_net metal_clear_keep]
set label_valid_n [new_net metal_label_valid_n]
set label_stall  [new_net metal_label_stall]
set flag_next_n  [new_net metal_stall_flag_next_n]
set flag_next    [new_net metal_stall_flag_next]
touch $clear_seen
touch $stall_flag

hook ${clear_group}_dff   D $stall_clear
hook ${clear_group}_inv0  A $clear_seen
hook ${clear_group}_inv0  Y $clear_seen_n
hook ${clear_group}_nand2 A $stall_clear
hook ${clear_group}_nand2 B $clear_seen_n
hook ${clear_group}_nand2 Y $clear_keep

hook ${stall_group}_inv0  A $label_valid
hook ${stall_group}_inv0  Y $label_valid_n
hook ${stall_group}_nor2  A $label_valid_n
hook ${stall_group}_nor2  B $label_ready
hook ${stall_group}_nor2  Y $label_stall
hook ${stall_group}_aoi21 A1 $stall_flag
hook ${stall_group}_aoi21 A2 $clear_keep
hook ${stall_group}_aoi21 B1 $label_stall
hook ${stall_group}_aoi21 Y  $flag_next_n
hook ${stall_group}_inv1  A  $flag_next_n
hook ${stall_group}_inv1  Y  $flag_next
hook ${stall_group}_dff   D  $flag_next

# --------------------------------------------------------------------------
# STATUS bit 3 read
# --------------------------------------------------------------------------

# The read data's next value gains load AND STATUS select AND flag.
set status_flag_n [new_net metal_status_flag_n]
set status_flag   [new_net metal_status_flag]
set rdata3_next_n [new_net metal_rdata3_next_n]
set rdata3_new    [new_net metal_rdata3_next]
hook ${status_group}_nand2 A $select_status
hook ${status_group}_nand2 B $stall_flag
hook ${status_group}_nand2 Y $status_flag_n
hook ${status_group}_inv0  A $status_flag_n
hook ${status_group}_inv0  Y $status_flag
hook ${status_group}_aoi21 A1 $read_load
hook ${status_group}_aoi21 A2 $status_flag
hook ${status_group}_aoi21 B1 $rdata3_next
hook ${status_group}_aoi21 Y  $rdata3_next_n
hook ${status_group}_inv1  A  $rdata3_next_n
hook ${status_group}_inv1  Y  $rdata3_new
hook $rdata3_flop D $rdata3_new

# --------------------------------------------------------------------------
# Wires of the changed nets
# --------------------------------------------------------------------------

set changed {}
foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        error "[$net getName] is left without pins"
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend changed [$net getName]
}

set out [open $build_dir/metal_nets.txt w]
puts $out [join [lsort $changed] \n]
close $out
puts "Changed nets: [llength $changed]"

write_db $build_dir/metal_edit.odb
write_def $build_dir/metal_edit.def

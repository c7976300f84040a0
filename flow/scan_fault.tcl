# ==========================================================================
# scan_fault.tcl : copy of a database with a known scan-chain fault
# ==========================================================================

# Usage: FAULT_IN=build/flow/place.odb FAULT_OUT=build/flow/demo/open.odb \
#        FAULT_CHAINS=build/flow/scan_chains_stitch.tsv \
#        FAULT=open|ends|skip|length|lockup|enable openroad -exit flow/scan_fault.tcl

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set fault $::env(FAULT)

# Chain order as the stitch stage wrote it
set chains {}
set file [open $::env(FAULT_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name cell
    if {[string match sg13g2_sdf* $cell]} { dict lappend chains $chain $name }
}
close $file

proc flop {chain position} {
    set name [lindex [dict get $::chains $chain] $position]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is open" }
    return $net
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc out_buffer {chain} { return [$::block findInst scan_out_buffer_$chain] }

switch $fault {
    open {
        set inst [flop 3 100]
        [$inst findITerm SCD] disconnect
        puts "Opened [$inst getName]/SCD"
    }
    ends {
        set first  [pin_net [out_buffer 0] A]
        set second [pin_net [out_buffer 1] A]
        reconnect [out_buffer 0] A $second
        reconnect [out_buffer 1] A $first
        puts "Swapped the ends of chains 0 and 1"
    }
    skip {
        set inst [flop 2 50]
        set next [flop 2 51]
        reconnect $next SCD [pin_net $inst SCD]
        reconnect $inst SCD [pin_net $inst Q]
        puts "Chain 2 skips [$inst getName], whose SCD takes its own Q"
    }
    length {
        # The last flip-flop of the shortest chain moves to the end of the
        # longest, so that they differ by two or more.
        set order [lsort -integer -index 1 [lmap {chain names} $chains { list $chain [llength $names] }]]
        set short [lindex $order 0 0]
        set long  [lindex $order end 0]
        set moved [flop $short end]
        set short_feed [pin_net [out_buffer $short] A]
        set long_feed  [pin_net [out_buffer $long] A]
        reconnect [out_buffer $short] A [pin_net $moved SCD]
        reconnect $moved SCD $long_feed
        reconnect [out_buffer $long] A $short_feed
        puts "Moved [$moved getName] from the end of chain $short to the end of chain $long"
    }
    lockup {
        set latch ""
        foreach inst [$block getInsts] {
            if {[string match scan_lockup_* [$inst getName]]} { set latch $inst }
        }
        if {$latch eq ""} { error "no lockup latch" }
        set input [pin_net $latch D]
        foreach iterm [[pin_net $latch Q] getITerms] {
            if {[$iterm getInst] eq $latch} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            reconnect $inst $pin $input
        }
        puts "Removed [$latch getName]"
        odb::dbInst_destroy $latch
    }
    enable {
        set tie ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
                set tie [pin_net $inst L_LO]
                break
            }
        }
        if {$tie eq ""} { error "no tie-low cell" }
        set inst [flop 5 10]
        reconnect $inst SCE $tie
        puts "Tied [$inst getName]/SCE low"
    }
    default { error "unknown fault $fault" }
}

write_db $::env(FAULT_OUT)

# ==========================================================================
# scan.tcl : flip-flops swapped for their scan twins
# ==========================================================================

source flow/settings.tcl
read_stage floorplan

# This must run before the power grid exists, because IHP's scan_replace
# crashes once it does. The scan inputs and enables stay open here and are
# wired when the eight chains are stitched by location after placement.
proc count_flops {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

set flops_before [count_flops sg13g2_*df*]
scan_replace

set scan_flops  [count_flops sg13g2_sdf*]
set plain_flops [count_flops sg13g2_df*]
puts "Scan flops: $scan_flops of $flops_before flip-flops"
if {$plain_flops} {
    error "$plain_flops flip-flops have no scan twin"
}

write_stage scan

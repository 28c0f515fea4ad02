set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/reports.tcl
set out_dir $::env(OUT_DIR)

# parasitics of the routed block
set spef $out_dir/7_route.spef
write_extracted_spef $out_dir/7_route.odb $spef

set input_db $out_dir/7_route.odb
source $flow_dir/lib/corners.tcl
set block [ord::get_db_block]

# timing with the extracted parasitics
# the sdc's port loads are timed wrongly until the spef is read again after it
read_parasitics $spef
set ::clock_tree_built 1
read_constraints
read_parasitics $spef
timing_summary 8_eco_before_repair

# setup repair in place
# cells on failing paths are swapped to SLVT, which has the same footprint and pins, so the routed wires stay valid.
# Buffering inside an incremental global route stopped with GRT-0703 on this block, so buffers and hold repair wait for
# the next round of the flow rather than an ECO.
set swapped 0
if {[sta::worst_slack_scene [sta::find_scene SS] max] < 0} {
    est::set_parasitics_src placement
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin 0 -sequence vt_swap -max_iterations 30
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            error "eco: $name was added, which the routed block cannot take"
        }
        if {[dict get $before $name] ne [[$inst getMaster] getName]} {
            incr swapped
        }
    }
    read_parasitics $spef
}
puts "eco: $swapped cells swapped"

# reports
timing_summary 8_eco
write_report $report_dir/8_eco.txt [list "cells swapped $swapped"]

write_db $out_dir/8_eco.odb

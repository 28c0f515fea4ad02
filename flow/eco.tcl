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

# threshold swaps
# a routed cell can move between the LVT and SLVT libraries in place, since both draw the same footprint and pins.
# Cells on failing setup paths at the slow corner go to SLVT, and SLVT cells on failing hold paths at the fast corner
# go back to LVT where 30 ps of setup slack remains. No wire changes, so the extracted parasitics stay valid.
# Buffering on the routed block is not done: inside an incremental global route it stopped with GRT-0703, and
# repair_timing with the vt_swap sequence crashed.
set db [ord::get_db]
proc flavor_twin {master flavor} {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem current] || $current eq $flavor} {
        return NULL
    }
    set twin [$::db findMaster $stem$flavor]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
        return NULL
    }
    return $twin
}
proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set cell [$pin instance]
        if {[get_property $pin direction] eq "output" && ![regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [get_property $cell ref_name]]} {
            lappend cells [get_full_name $cell]
        }
    }
    return $cells
}
set swaps_setup 0
set swaps_hold 0
for {set round 1} {$round <= 6} {incr round} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        foreach name [path_cells $path_end] {
            set inst [$block findInst $name]
            if {[$inst isDoNotTouch]} {
                continue
            }
            set twin [flavor_twin [$inst getMaster] SL]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                incr swapped
            }
        }
    }
    puts "setup round $round: $swapped cells to SLVT, worst slack [picoseconds [sta::worst_slack_scene [sta::find_scene SS] max]] ps"
    incr swaps_setup $swapped
    if {$swapped == 0} {
        break
    }
}
for {set round 1} {$round <= 3} {incr round} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        foreach name [path_cells $path_end] {
            set inst [$block findInst $name]
            set twin [flavor_twin [$inst getMaster] L]
            if {$twin eq "NULL"} {
                continue
            }
            set setup_slack [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slack_max]
            if {$setup_slack > 30e-12} {
                $inst swapMaster $twin
                incr swapped
            }
        }
    }
    puts "hold round $round: $swapped cells to LVT, worst slack [picoseconds [sta::worst_slack_scene [sta::find_scene FF] min]] ps"
    incr swaps_hold $swapped
    if {$swapped == 0} {
        break
    }
}

# reports
timing_summary 8_eco
write_report $report_dir/8_eco.txt [list "cells to SLVT $swaps_setup" "cells to LVT $swaps_hold"]

write_db $out_dir/8_eco.odb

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

# figures
# timing holds test_mode at 0, as the functional mode does, and the slew and capacitance counts take it free, as the
# drive repair does
proc eco_figures {} {
    set slow [sta::find_scene SS]
    set fast [sta::find_scene FF]
    set figures [list \
        [picoseconds [sta::worst_slack_scene $slow max]] \
        [picoseconds [sta::total_negative_slack_scene_cmd $slow max]] \
        [picoseconds [sta::worst_slack_scene $fast min]] \
        [picoseconds [sta::worst_slack_scene $slow min]]]
    unset_case_analysis [get_ports test_mode]
    lappend figures [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports test_mode]
    return $figures
}
set figures_routed [eco_figures]

# threshold swaps
# a routed cell can move between the RVT, LVT and SLVT libraries in place, since all three draw the same footprint
# and pins. Cells on failing setup paths at the slow corner go to SLVT, and cells on failing hold paths at the fast
# corner go one flavor slower (SLVT to LVT, LVT to RVT where the flow reads the RVT view) where 30 ps of setup slack
# remains. No wire changes, so the extracted parasitics stay valid. Buffering and rerouting on the routed block is
# not done: in run 008 the router stopped on scan enable pins without access (DRT-1231), and with the scan enable
# net torn up for a second attempt it stalled at 7,842 violations.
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
proc slower_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem current]} {
        return NULL
    }
    set flavor [expr {$current eq "SL" ? "L" : "R"}]
    if {[llength [get_lib_cells -quiet */$stem$flavor]] == 0} {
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
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        lappend cells {*}[path_cells $path_end]
    }
    foreach name [lsort -unique $cells] {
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
    puts "setup round $round: $swapped cells to SLVT, worst slack [picoseconds [sta::worst_slack_scene [sta::find_scene SS] max]] ps"
    incr swaps_setup $swapped
    if {$swapped == 0} {
        break
    }
}
for {set round 1} {$round <= 3} {incr round} {
    set swapped 0
    set cells {}
    foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        lappend cells {*}[path_cells $path_end]
    }
    foreach name [lsort -unique $cells] {
        set inst [$block findInst $name]
        set twin [slower_twin [$inst getMaster]]
        if {$twin eq "NULL"} {
            continue
        }
        set setup_slack [sta::time_ui_sta [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slack_max]]
        if {$setup_slack > 30e-12} {
            $inst swapMaster $twin
            incr swapped
        }
    }
    puts "hold round $round: $swapped cells one flavor slower, worst slack [picoseconds [sta::worst_slack_scene [sta::find_scene FF] min]] ps"
    incr swaps_hold $swapped
    if {$swapped == 0} {
        break
    }
}


# reports
set figures_eco [eco_figures]
timing_summary 8_eco
set lines [list \
    "cells to SLVT $swaps_setup" \
    "cells to a slower flavor for hold $swaps_hold" \
    "" \
    [format "%-24s %10s %10s" "" routed eco]]
foreach label {"setup wns SS ps" "setup tns SS ps" "hold wns FF ps" "hold wns SS ps" "slew violations" \
                   "capacitance violations"} routed $figures_routed eco $figures_eco {
    lappend lines [format "%-24s %10s %10s" $label $routed $eco]
}
write_report $report_dir/8_eco.txt $lines

write_db $out_dir/8_eco.odb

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
# a routed cell can move between the LVT and SLVT libraries in place, since both draw the same footprint and pins.
# Cells on failing setup paths at the slow corner go to SLVT, and SLVT cells on failing hold paths at the fast corner
# go back to LVT where 30 ps of setup slack remains. No wire changes, so the extracted parasitics stay valid.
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
        set twin [flavor_twin [$inst getMaster] L]
        if {$twin eq "NULL"} {
            continue
        }
        set setup_slack [sta::time_ui_sta [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slack_max]]
        if {$setup_slack > 30e-12} {
            $inst swapMaster $twin
            incr swapped
        }
    }
    puts "hold round $round: $swapped cells to LVT, worst slack [picoseconds [sta::worst_slack_scene [sta::find_scene FF] min]] ps"
    incr swaps_hold $swapped
    if {$swapped == 0} {
        break
    }
}

set figures_swapped [eco_figures]

# incremental window
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fillers
    }
}
if {$fillers > 0} {
    remove_fillers
}
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
}
proc new_cells {names_before} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# slew and capacitance left by routing
# new nets have no parasitics until the second extraction, so the repair warns with EST-0027
repair_drive -slew_margin 20 -cap_margin 20 -max_utilization 70
set buffers_slew [new_cells $masters_before]

# hold at both corners
# a hold buffer may take setup slack only down to 10 ps
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_utilization 70
set buffers_hold [new_cells $names_before]

# endpoints that the repair gives up on (RSZ-0064) get a delay cell ahead of the pin, as long as 40 ps of setup
# slack stays at the endpoint. The endpoints are collected before any slack is read, because a slack query
# re-times the design and frees the path ends, and reading one afterwards crashes.
set delay_cells {}
for {set round 1} {$round <= 3} {incr round} {
    set pins [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes {SS FF} -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max 0] {
        set pin [get_property $path_end endpoint]
        if {![$pin is_top_level_port]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    set endpoints {}
    dict for {name pin} $pins {
        if {[sta::time_ui_sta [get_property $pin slack_max]] > 40e-12} {
            lappend endpoints $pin
        }
    }
    foreach pin $endpoints {
        set name eco_hold_[llength $delay_cells]
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name $name -net_name ${name}_net
        lappend delay_cells $name
    }
    puts "delay cell round $round: [llength $endpoints] of [dict size $pins] endpoints"
    if {[llength $endpoints] == 0} {
        break
    }
}

# legalize
# cells that were there before and kept their master are locked, so only the new and resized cells move
set locked {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend touched $inst
    } elseif {[dict get $masters_before $name] ne [$inst getMaster]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
set reroute [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] 1
        }
    }
}
proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
destroy_wires [dict keys $reroute]
set overflow [route_overflow [list -end_incremental -verbose -congestion_report_file $report_dir/8_eco_congestion.rpt]]

# detailed route
# DRT-1231 (a pin without access point) can stop the router on nets that the eco did not touch. Their wires are
# destroyed too and the router runs again. Nets with router violations left after a run go the same way, once,
# because each run takes about as long as the first detailed route.
set_thread_count 14
set_routing_layers -signal M2-M7 -clock M2-M7
set drc_report $report_dir/8_eco_drc.rpt
set attempts 0
set violation_rounds 0
while 1 {
    incr attempts
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $drc_report \
            -drc_report_iter_step 10 \
            -verbose 1
    } message]
    set log [utl::teeStringEnd]
    set nets {}
    if {$failed} {
        if {![string match *DRT-1231* "$message\n$log"]} {
            error $message
        }
        foreach line [split "$message\n$log" \n] {
            if {[string match *DRT-1231* $line]} {
                foreach word [regexp -all -inline {[^\s(),]+} $line] {
                    set word [string trimright $word .]
                    if {[$block findNet $word] ne "NULL"} {
                        lappend nets $word
                    } elseif {[regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]
                              && [$block findInst $inst_name] ne "NULL"} {
                        set iterm [[$block findInst $inst_name] findITerm $pin_name]
                        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                            lappend nets [[$iterm getNet] getName]
                        }
                    }
                }
            }
        }
        if {$nets eq {}} {
            error "detailed route stopped with DRT-1231 and named no net: $message"
        }
    } else {
        set violations [drt::detailed_route_num_drvs]
        if {$violations == 0 || [incr violation_rounds] > 1} {
            break
        }
        set report [open $drc_report]
        foreach {-> names} [regexp -all -inline -line {srcs:(.*)$} [read $report]] {
            foreach source [regexp -all -inline {\S+} $names] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets $name
                }
            }
        }
        close $report
    }
    if {$attempts == 3 || $nets eq {}} {
        break
    }
    set nets [lsort -unique $nets]
    puts "route again after attempt $attempts: [llength $nets] nets torn up"
    foreach name $nets {
        dict set reroute $name 1
    }
    destroy_wires $nets
}
if {$failed} {
    error "detailed route did not finish after $attempts attempts: $message"
}

# filler
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement -verbose

# timing with the new wires
set_thread_count 8
set eco_db $out_dir/8_eco_unchecked.odb
write_db $eco_db
set spef $out_dir/8_eco.spef
write_extracted_spef $eco_db $spef
read_parasitics $spef
set figures_eco [eco_figures]

# reports
timing_summary 8_eco
set lines [list \
    "cells to SLVT $swaps_setup" \
    "cells to LVT $swaps_hold" \
    "buffers for slew and capacitance [llength $buffers_slew]" \
    "cells added by the hold repair [llength $buffers_hold]" \
    "delay cells at hold endpoints [llength $delay_cells]" \
    "cells resized or added [llength $touched]" \
    "nets rerouted [dict size $reroute]" \
    "global route overflow $overflow" \
    "detailed route attempts $attempts" \
    "router violations $violations" \
    "" \
    [format "%-24s %10s %10s %10s" "" routed swapped eco]]
foreach label {"setup wns SS ps" "setup tns SS ps" "hold wns FF ps" "hold wns SS ps" "slew violations" \
                   "capacitance violations"} routed $figures_routed swapped $figures_swapped eco $figures_eco {
    lappend lines [format "%-24s %10s %10s %10s" $label $routed $swapped $eco]
}
write_report $report_dir/8_eco.txt $lines

file rename -force $eco_db $out_dir/8_eco.odb

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/reports.tcl
set out_dir $::env(OUT_DIR)

# parasitics of the routed block
set spef $out_dir/7_route.spef
write_extracted_spef $out_dir/7_route.odb $spef

set input_db $out_dir/7_route.odb
source $flow_dir/lib/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# timing with the extracted parasitics
# the sdc's port loads are timed wrongly until the spef is read again after it
proc read_timing {spef} {
    read_parasitics $spef
    set ::clock_tree_built 1
    read_constraints
    read_parasitics $spef
}
read_timing $spef

# registers on port paths, as the port budgets count them
proc port_registers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports || [string match *rst_n $name] || $name in {scan_en test_mode}} {
            continue
        }
        lappend inputs $port
    }
    set registers [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    return $registers
}
set port_registers [port_registers]

# clock pin arrival of each port register against its clock's mean over all sinks, at one corner, in seconds
proc port_deviations {corner} {
    set deviations [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set all {}
        dict for {pin corners} $pins {
            lappend all [dict get $corners $corner]
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        dict for {pin corners} $pins {
            set name [get_full_name [$pin instance]]
            if {[dict exists $::port_registers $name]} {
                dict set deviations $name [list $clock [expr {[dict get $corners $corner] - $mean}] $pin]
            }
        }
    }
    return $deviations
}
proc worst_deviation {corner} {
    set worst 0.0
    dict for {name entry} [port_deviations $corner] {
        set worst [expr {max($worst, abs([lindex $entry 1]))}]
    }
    return $worst
}

# register and clock gate clock pins with their slew at the slow corner, in seconds
proc clock_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
        lappend pins $pin
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
        lappend pins $pin
    }
    return $pins
}
proc clock_pin_slew {pin} {
    return [sta::time_ui_sta [get_property $pin slew_max]]
}
proc worst_clock_slew {} {
    set worst 0.0
    foreach pin [clock_pins] {
        set worst [expr {max($worst, [clock_pin_slew $pin])}]
    }
    return $worst
}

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
    lappend figures [picoseconds [worst_deviation SS]] [picoseconds [worst_deviation FF]] [picoseconds [worst_clock_slew]]
    return $figures
}
set figures_routed [eco_figures]

# threshold swaps
# a routed cell can move between the RVT, LVT and SLVT libraries in place, since all three draw the same footprint
# and pins. Cells on failing setup paths at the slow corner go to SLVT, and cells on failing hold paths at the fast
# corner go one flavor slower (SLVT to LVT, LVT to RVT where the flow reads the RVT view) where 30 ps of setup slack
# remains. No wire changes, so the extracted parasitics stay valid.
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
proc swap_rounds {} {
    set block [ord::get_db_block]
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
    return [list $swaps_setup $swaps_hold]
}
lassign [swap_rounds] swaps_setup swaps_hold
set figures_swapped [eco_figures]

# the cells and their masters before any edit, so that the legalizer moves only new and resized cells
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
}

# clock edits
# the specification's clock limits hold registers on port paths within 5 % of their clock's period of the clock's
# mean arrival at every corner, and clock pins to 60 ps of slew at TT. The edits below aim at 80 % of the first and at
# 50 ps at SS for the second, and are made before the hold repair, so that it sees the new arrivals.
proc port_limit {clock} {
    return [expr {0.05 * [sta::time_ui_sta [get_property [get_clocks $clock] period]]}]
}
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}
proc is_clock_buffer {inst} {
    return [regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]
}
proc db_iterm {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [$inst findITerm [get_property $pin lib_pin_name]]
}
proc iterm_arrival {iterm corner} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        return [dict get $corners $corner]
    }
    return ""
}

# clock gates by port register arrival
# the clock gates are RVT cells from the RTL, about 56 ps at SS, and a gated branch whose port registers arrive late
# is moved one flavor faster (RVT to LVT to SLVT) in place, while its latest port register stays over 80 % of the
# limit late and its earliest would not end up as far early
set gate_swaps {}
for {set round 1} {$round <= 2} {incr round} {
    set gates [dict create]
    foreach corner {SS FF} {
        dict for {name entry} [port_deviations $corner] {
            lassign $entry clock deviation pin
            set inst [clock_driver [db_iterm $pin]]
            for {set depth 0} {$depth < 8 && $inst ne "NULL" && [is_clock_buffer $inst]} {incr depth} {
                set input [input_iterm $inst]
                set inst [expr {$input eq "NULL" ? "NULL" : [clock_driver $input]}]
            }
            if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
                dict lappend gates [$inst getName] [expr {$deviation / [port_limit $clock]}]
            }
        }
    }
    set swapped 0
    dict for {gate ratios} $gates {
        set latest [tcl::mathfunc::max {*}$ratios]
        set earliest [tcl::mathfunc::min {*}$ratios]
        set inst [$block findInst $gate]
        if {$latest < 0.8 || ![regexp {^(ICGx1_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
            continue
        }
        # a step is about 20 ps at SS, 0.45 of a 45 ps limit
        if {$earliest - 0.45 < -0.8} {
            continue
        }
        set faster [expr {$flavor eq "R" ? "L" : "SL"}]
        $inst swapMaster [$db findMaster $stem$faster]
        lappend gate_swaps [format "%s to %s, latest port register at %.2f of the limit" $gate $faster $latest]
        incr swapped
    }
    puts "clock gate round $round: $swapped gates one flavor faster, worst port register [picoseconds [worst_deviation SS]] ps at SS"
    if {$swapped == 0} {
        break
    }
}

# late port registers one level up
# a port register still over 80 % of the limit late at SS moves from its leaf buffer to that buffer's input net, where
# the clock arrives a buffer earlier, as long as it would not then arrive as far early
set moved_up {}
set moved_pins [dict create]
dict for {name entry} [port_deviations SS] {
    lassign $entry clock deviation pin
    set limit [port_limit $clock]
    if {$deviation < 0.8 * $limit} {
        continue
    }
    set iterm [db_iterm $pin]
    set buffer [clock_driver $iterm]
    if {$buffer eq "NULL" || ![is_clock_buffer $buffer]} {
        continue
    }
    set input [input_iterm $buffer]
    set gain [expr {[iterm_arrival [output_iterm $buffer] SS] - [iterm_arrival $input SS]}]
    if {$deviation - $gain < -0.8 * $limit} {
        continue
    }
    set from [[$iterm getNet] getName]
    set to [$input getNet]
    $iterm disconnect
    $iterm connect $to
    dict set moved_pins [$iterm getId] 1
    lappend moved_up [list $name $from [$to getName] [format "%.1f ps late, %.1f ps earlier" [expr {$deviation * 1e12}] [expr {$gain * 1e12}]]]
}
puts "late port registers one level up: [llength $moved_up]"

# far clock sinks to a nearer leaf
# a register or clock gate that the tree left far from its buffer gets a slow clock edge: its clock pin moves to the
# nearest buffer among those that share its buffer's parent net, or failing that its grandparent net one level down,
# so that it keeps the arrival of its own level of the tree; the new buffer's own arrival must lie within 15 ps
proc leaf_buffers_below {net depth} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [output_iterm $inst]
        if {![is_clock_buffer $inst] || $output eq "NULL"} {
            continue
        }
        if {$depth == 0} {
            lappend buffers $inst
        } else {
            lappend buffers {*}[leaf_buffers_below [$output getNet] [expr {$depth - 1}]]
        }
    }
    return $buffers
}
proc distance {inst x y} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}
set slow_pins {}
foreach pin [clock_pins] {
    if {[clock_pin_slew $pin] > 50e-12} {
        lappend slow_pins $pin
    }
}
set moved_sinks {}
foreach pin $slow_pins {
    set iterm [db_iterm $pin]
    if {[dict exists $moved_pins [$iterm getId]]} {
        continue
    }
    set buffer [clock_driver $iterm]
    if {$buffer eq "NULL" || ![is_clock_buffer $buffer]} {
        continue
    }
    lassign [$iterm getAvgXY] -> x y
    set best $buffer
    set best_distance [distance $buffer $x $y]
    set parent [[input_iterm $buffer] getNet]
    set arrival [iterm_arrival [output_iterm $buffer] SS]
    foreach depth {0 1} {
        foreach candidate [leaf_buffers_below $parent $depth] {
            set d [distance $candidate $x $y]
            if {$d < $best_distance && abs([iterm_arrival [output_iterm $candidate] SS] - $arrival) < 15e-12} {
                set best $candidate
                set best_distance $d
            }
        }
        set grand [$parent getFirstOutput]
        if {$best ne $buffer || $grand eq "NULL" || ![is_clock_buffer [$grand getInst]]} {
            break
        }
        set parent [[input_iterm [$grand getInst]] getNet]
    }
    if {$best eq $buffer} {
        continue
    }
    set from [[$iterm getNet] getName]
    set to [[output_iterm $best] getNet]
    $iterm disconnect
    $iterm connect $to
    lappend moved_sinks [list [get_full_name $pin] $from [$to getName] [format "%.1f ps slew, %.1f um from the new buffer" \
        [expr {[clock_pin_slew $pin] * 1e12}] [ord::dbu_to_microns $best_distance]]]
}
puts "far clock sinks moved: [llength $moved_sinks] of [llength $slow_pins]"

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
repair_timing -hold -hold_margin 3 -setup_margin 10 -max_utilization 70
set buffers_hold [new_cells $names_before]

# legalize
# cells that were there before and kept their footprint are locked, so only the new and resized cells move. Those
# keep a site clear on each side: an abutting new cell can leave a neighbour's pin without a router access point
# (DRT-1231, on scan enable pins in run 008's first ECO round)
set locked {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend touched $inst
    } elseif {[[dict get $masters_before $name] getWidth] != [[$inst getMaster] getWidth]
              || [[dict get $masters_before $name] getHeight] != [[$inst getMaster] getHeight]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $touched] > 0} {
    set_placement_padding -instances [lmap inst $touched {get_cells [$inst getName]}] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved, and both nets of each moved clock sink
set reroute [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] 1
        }
    }
}
foreach move [concat $moved_up $moved_sinks] {
    dict set reroute [lindex $move 1] 1
    dict set reroute [lindex $move 2] 1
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

# detailed route from the guides
# every signal wire is destroyed and the whole block is routed again from its guides. Rerouting only the touched nets
# stopped on pins without access points (DRT-1231) on nets that the round had not touched, in run 008
set rerouted_all 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted_all
    }
}
set_thread_count 14
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route \
    -output_drc $report_dir/8_eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
set violations [drt::detailed_route_num_drvs]
set_thread_count 8

# filler
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement -verbose

# timing with the new wires, and a last round of swaps in place
set routed_db $out_dir/8_eco_routed.odb
write_db $routed_db
set spef $out_dir/8_eco.spef
write_extracted_spef $routed_db $spef
read_parasitics $spef
set figures_rerouted [eco_figures]
lassign [swap_rounds] swaps_setup_after swaps_hold_after
set figures_eco [eco_figures]
file delete $routed_db

# reports
timing_summary 8_eco
set lines [list \
    "cells to SLVT, first round $swaps_setup, after the reroute $swaps_setup_after" \
    "cells to a slower flavor for hold, first round $swaps_hold, after the reroute $swaps_hold_after" \
    "clock gates one flavor faster [llength $gate_swaps]" \
    {*}[lmap line $gate_swaps {string cat "  " $line}] \
    "late port registers one level up [llength $moved_up]" \
    {*}[lmap move $moved_up {string cat "  " [join $move "  "]}] \
    "far clock sinks moved to a nearer buffer [llength $moved_sinks]" \
    {*}[lmap move $moved_sinks {string cat "  " [join $move "  "]}] \
    "buffers for slew and capacitance [llength $buffers_slew]" \
    "cells added by the hold repair [llength $buffers_hold]" \
    "cells resized or added [llength $touched]" \
    "nets given new guides [dict size $reroute]" \
    "global route overflow $overflow" \
    "nets routed again in detail $rerouted_all" \
    "router violations $violations" \
    "" \
    [format "%-30s %10s %10s %10s %10s" "" routed swapped rerouted eco]]
foreach label {"setup wns SS ps" "setup tns SS ps" "hold wns FF ps" "hold wns SS ps" "slew violations" \
                   "capacitance violations" "port register dev SS ps" "port register dev FF ps" \
                   "clock pin slew SS ps"} \
    routed $figures_routed swapped $figures_swapped rerouted $figures_rerouted eco $figures_eco {
    lappend lines [format "%-30s %10s %10s %10s %10s" $label $routed $swapped $rerouted $eco]
}
write_report $report_dir/8_eco.txt $lines

write_db $out_dir/8_eco.odb

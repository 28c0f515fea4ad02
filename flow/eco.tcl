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
source $flow_dir/lib/eco.tcl
read_timing $spef
set port_registers [port_registers]
set figures_routed [eco_figures]

lassign [swap_rounds] swaps_setup swaps_hold
set figures_swapped [eco_figures]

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
# a port register still over the limit late at SS moves from its leaf buffer to that buffer's input net, where the
# clock arrives a buffer earlier, as long as it would not then arrive 80 % of the limit early. In a trial on run 008's
# databases, a rule that moved registers from 80 % of the limit sent an ft_clk register 95 ps early, against the 41
# ps that the buffer's own arrivals gave
set moved_up {}
set moved_pins [dict create]
dict for {name entry} [port_deviations SS] {
    lassign $entry clock deviation pin
    set limit [port_limit $clock]
    if {$deviation < $limit} {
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
# the round adds no cell, so nothing moves, and only the nets of the moved clock pins are routed again. Buffering on
# the routed block is not done: in a trial on run 008's databases, repair_design placed a long-wire buffer beside its
# driver, timed its new net without parasitics (EST-0027), and after routing that buffer drove 95.7 fF and setup fell
# to -295.6 ps at SS; a detailed route of every net from its guides moved hold at FF by 8 ps, to -8.4 ps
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
set reroute [dict create]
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

# detailed route of the touched nets
# DRT-1231 (a pin without access point) can stop the router on nets that the round did not touch: their wires are
# destroyed too and the router runs again, at most twice
set_thread_count 14
set_routing_layers -signal M2-M7 -clock M2-M7
set attempts 0
set violations -1
if {[dict size $reroute] > 0} {
    while 1 {
        incr attempts
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $report_dir/8_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            set violations [drt::detailed_route_num_drvs]
            break
        }
        set nets {}
        # the router prints the pin with the database's own escapes, as findInst takes them
        foreach {-> pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$message\n$log"] {
            if {[regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [[$inst findITerm $mterm] getNet] ne "NULL"} {
                    lappend nets [[[$inst findITerm $mterm] getNet] getName]
                }
            }
        }
        if {$nets eq {} || $attempts == 3} {
            error "detailed route stopped after $attempts attempts: $message"
        }
        puts "route again after attempt $attempts: [join $nets { }] torn up"
        destroy_wires $nets
    }
}
set_thread_count 8
if {$violations > 0} {
    error "the ECO's detailed route left $violations violations"
}

# filler
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement -verbose

# reports
set lines [list \
    "cells to SLVT $swaps_setup" \
    "cells to a slower flavor for hold $swaps_hold" \
    "clock gates one flavor faster [llength $gate_swaps]" \
    {*}[lmap line $gate_swaps {string cat "  " $line}] \
    "late port registers one level up [llength $moved_up]" \
    {*}[lmap move $moved_up {string cat "  " [join $move "  "]}] \
    "far clock sinks moved to a nearer buffer [llength $moved_sinks]" \
    {*}[lmap move $moved_sinks {string cat "  " [join $move "  "]}] \
    "nets routed again [dict size $reroute]" \
    "global route overflow $overflow" \
    "detailed route attempts $attempts" \
    "router violations $violations" \
    "" \
    [format "%-30s %10s %10s" "" routed swapped]]
foreach label {"setup wns SS ps" "setup tns SS ps" "hold wns FF ps" "hold wns SS ps" "slew violations" \
                   "capacitance violations" "port register dev SS ps" "port register dev FF ps" \
                   "clock pin slew SS ps"} \
    routed $figures_routed swapped $figures_swapped {
    lappend lines [format "%-30s %10s %10s" $label $routed $swapped]
}
write_report $report_dir/8_eco_edits.txt $lines

write_db $out_dir/8_eco_route.odb

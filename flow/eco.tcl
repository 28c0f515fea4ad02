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
# mean arrival at every corner. The edit below aims at 80 % of that limit.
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
proc is_clock_buffer {inst} {
    return [regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]
}
proc db_iterm {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [$inst findITerm [get_property $pin lib_pin_name]]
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

# clock pins are not moved on the routed block
# moving a clock pin to another buffer needs its nets routed again. In trials on run 008's databases, the incremental
# detailed route stopped twice on scan enable pins without access point (DRT-1231, u_directory.abort_fetch_entry[2]_reg
# and u_ingress.line3_data[21]_reg) on nets that the round had not touched, with 248 router violations after the
# second start; a detailed route of every net from its guides ended clean but moved hold at FF by up to 8 ps. So
# the round keeps to in-place swaps, which leave the extracted parasitics valid.

# reports
set figures_eco [eco_figures]
timing_summary 8_eco
set lines [list \
    "cells to SLVT $swaps_setup" \
    "cells to a slower flavor for hold $swaps_hold" \
    "clock gates one flavor faster [llength $gate_swaps]" \
    {*}[lmap line $gate_swaps {string cat "  " $line}] \
    "" \
    [format "%-30s %10s %10s %10s" "" routed swapped eco]]
foreach label {"setup wns SS ps" "setup tns SS ps" "hold wns FF ps" "hold wns SS ps" "slew violations" \
                   "capacitance violations" "port register dev SS ps" "port register dev FF ps" \
                   "clock pin slew SS ps"} \
    routed $figures_routed swapped $figures_swapped eco $figures_eco {
    lappend lines [format "%-30s %10s %10s %10s" $label $routed $swapped $eco]
}
write_report $report_dir/8_eco.txt $lines

write_db $out_dir/8_eco.odb

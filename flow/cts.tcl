set flow_dir [file dirname [file normalize [info script]]]
set input_db $::env(OUT_DIR)/4_place.odb
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/reports.tcl
set block [ord::get_db_block]

read_constraints

# srams off the tree
# the tree builder gives the srams a macro tree of their own that arrives well before the registers, so they are
# hung on the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks [list $pin [$pin getNet]]
        $pin disconnect
    }
}

# tree
# slvt buffers take about 60 ps off the insertion delay and 10 ps off the skew against lvt, for some 1,700 cells
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -repair_clock_nets

# srams onto the register tree
# each sram gets a buffer of its own beside its clock pin, fed from the net one level above the leaf buffers whose
# driver is nearest, so it is clocked at the depth of the registers rather than one leaf load later. The nearest leaf
# buffer alone is not enough, since the bank channels hold mostly gated registers and its feeding net can start far away.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
            set feed [[[$driver getInst] findITerm A] getNet]
            set feed_driver [$feed getFirstOutput]
            if {$feed_driver ne "NULL"} {
                lappend leaves [list $feed [tree_root $net] [[$feed_driver getInst] getLocation]]
            }
            break
        }
    }
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clocks {
    lassign $entry pin root
    lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
    set feed $root
    set root_net [tree_root $root]
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net leaf_root location
        if {$leaf_root ne $root_net} {
            continue
        }
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$distance < $best_distance} {
            set feed $net
            set best_distance $distance
        }
    }
    $pin connect $feed
    set sram [[$pin getInst] getName]
    set outline [[$pin getInst] getBBox]
    set side [expr {$pin_x < ([$outline xMin] + [$outline xMax]) / 2 ? -1.5 : 1.5}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins -of_objects [get_cells $sram] -filter "name == clk"] \
        -location [list [expr {double($pin_x) / $dbu + $side}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_sram_$sram -net_name clknet_sram_$sram
    puts "$sram clock from [$feed getName]"
}

# root buffers at the clock pins
# the tree builder puts each root near the centre of its sinks, so the clk port drove 150 um of wire to it, with
# 107 ps of delay and a 208 ps slew at the root in run 007. A buffer beside the pin takes that wire and cut the
# mean clk insertion by 67 ps at SS on run 007's tree (35 ps on ft_clk). ring_clk's tree already starts at its pin.
foreach clock {clk ft_clk} {
    set box [[$block findBTerm $clock] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {[$box yMin] / double($dbu) - 3.0}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net $clock -location [list $pin_x $pin_y] \
        -buffer_name clkbuf_pin_$clock -net_name clknet_pin_$clock
}
global_connect

# port budgets from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_cts -out_file $report_dir/5_cts_tree.txt
timing_summary 5_cts_before_repair

# scan enable and other drive limits
# placement repaired with scan_en and test_mode held by case analysis, which leaves their nets unbuffered. The
# margins stand for the routed wire, which is longer than the placement estimate: run 007 had 64 slew misses at
# global route and 300 once routed.
repair_drive -slew_margin 20 -cap_margin 20

# repair at both corners
# setup repair stops after 30 iterations an endpoint, because an endpoint that sizing cannot reach otherwise holds it
# for hours
# hold keeps 10 ps beyond the sdc's own 8 ps, since placement parasitics read slightly optimistic against extraction
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 30 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70

# legalize
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
timing_summary 5_cts
clock_summary 5_cts

write_db $out_dir/5_cts.odb

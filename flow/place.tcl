set flow_dir [file dirname [file normalize [info script]]]
set input_db $::env(OUT_DIR)/3_pdn.odb
source $flow_dir/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# DFFHQN and SDFH both have only QN, so each replacement keeps its functional nets as they are
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavor
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] "${name}_scan"]
    foreach pin {D CLK QN} {
        [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
}
global_connect
puts "scan flops: [llength $flops]"

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains
# chains follow placement, with the core clock split into 24 vertical strips that run down one half and back up the other
# to end near the north scan pins
proc chain_end_allowed {sta_inst clock} {
    set data_pin [get_pins -of_objects $sta_inst -filter "lib_pin_name == D"]
    foreach path_end [find_timing_paths -to $data_pin -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint -path_delay max] {
        set start_clock [get_property $path_end startpoint_clock]
        if {$start_clock eq "" || [get_full_name $start_clock] ne $clock} {
            return 0
        }
        if {[get_property [get_property $path_end startpoint] is_port]} {
            return 0
        }
    }
    # an output edge register would carry the scan_out load on its port path
    if {[llength [find_timing_paths -from $sta_inst -to [all_outputs] -path_delay max -group_path_count 1]] > 0} {
        return 0
    }
    return 1
}

proc stitch {block chain insts clock} {
    # a synchronizer's first stage or an edge register must not drive scan_out
    set last [expr {[llength $insts] - 1}]
    while {$last > 0 && ![chain_end_allowed $::sta_inst([lindex $insts $last]) $clock]} {
        incr last -1
    }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    # scan_out leaves through the buffer that synthesis put on the tied-off port
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer [[$port_net getFirstOutput] getInst]
    set tie_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] connect $previous
    if {[$tie_net getITermCount] == 1} {
        set tie [[$tie_net getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "chain $chain: [llength $insts] flops on $clock"
}

proc scan_flops {clock} {
    set found {}
    foreach sta_inst [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
            set ::sta_inst($inst) $sta_inst
        }
    }
    return $found
}

proc by_position {axis order insts} {
    set keyed {}
    foreach inst $insts {
        set location [$inst getLocation]
        lappend keyed [list [lindex $location [expr {$axis eq "x" ? 0 : 1}]] [$inst getName] $inst]
    }
    return [lmap entry [lsort $order -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
}

set core_flops [by_position x -integer [scan_flops clk]]
set strips 24
set strip_size [expr {int(ceil(double([llength $core_flops]) / $strips))}]
for {set chain 0} {$chain < $strips} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [by_position y -decreasing [lrange $strip 0 [expr {$half - 1}]]]
    set up [by_position y -increasing [lrange $strip $half end]]
    stitch $block $chain [concat $down $up] clk
}
stitch $block 24 [by_position y -decreasing [scan_flops ft_clk]] ft_clk
stitch $block 25 [by_position x -integer [scan_flops ring_clk]] ring_clk

# repair
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -max_utilization 70

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.txt
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end > $report_dir/place_endpoints.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set report [open $report_dir/place.txt w]
puts $report [format "wns %.1f ps, tns %.1f ps" [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
set cell_count 0
set flavors [dict create]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr flavors $flavor
}
puts $report [format "cells %d, area %.1f um2" $cell_count $cell_area]
dict for {flavor count} $flavors {
    puts $report [format "flavor %-3s %6d cells %5.1f %%" $flavor $count [expr {100.0 * $count / $cell_count}]]
}
close $report
report_design_area
puts [exec cat $report_dir/place.txt]

write_db $out_dir/4_place.odb

# picture
save_image -resolution [expr {[ord::dbu_to_microns [[$block getBBox] getDY]] / 800.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
    $report_dir/place.png

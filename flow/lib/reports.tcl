proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc write_report {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

# slack per corner, electrical violations and the cell mix
proc timing_summary {stage} {
    global report_dir
    set lines {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        lappend lines [format "%s  setup wns %8s ps  tns %10s ps   hold wns %8s ps  tns %10s ps" $corner \
            [picoseconds [sta::worst_slack_scene $scene max]] \
            [picoseconds [sta::total_negative_slack_scene_cmd $scene max]] \
            [picoseconds [sta::worst_slack_scene $scene min]] \
            [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    lappend lines [format "violations  slew %d  capacitance %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set flavors [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
        dict incr flavors $flavor
    }
    lappend lines [format "cells %d  area %.1f um2" $cells $area]
    dict for {flavor count} $flavors {
        lappend lines [format "flavor %-3s %6d cells %5.1f %%" $flavor $count [expr {100.0 * $count / $cells}]]
    }
    write_report $report_dir/${stage}_timing.txt $lines

    report_checks -scenes SS -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup_paths.txt
    report_checks -scenes $::corners -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold_paths.txt
}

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

# insertion delay and skew of the registers, the srams against them, and the port registers against the mean
proc clock_summary {stage} {
    global report_dir
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

    set port_registers [port_registers]

    set lines [list [format "%-9s %-6s %6s %9s %9s %9s %8s   %6s %12s" \
        clock corner flops "min ps" "max ps" "mean ps" "skew ps" ports "port dev ps"]]
    set means [dict create]
    dict for {clock pins} $latencies {
        set period [get_property [get_clocks $clock] period]
        foreach corner $::corners {
            set all {}
            set at_ports {}
            dict for {pin corners} $pins {
                set time [dict get $corners $corner]
                lappend all $time
                if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                    lappend at_ports $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            dict set means $clock $corner $mean
            set deviation 0.0
            foreach time $at_ports {
                set deviation [expr {max($deviation, abs($time - $mean))}]
            }
            lappend lines [format "%-9s %-6s %6d %9s %9s %9s %8s   %6d %12s" $clock $corner [llength $all] \
                [picoseconds [tcl::mathfunc::min {*}$all]] [picoseconds [tcl::mathfunc::max {*}$all]] \
                [picoseconds $mean] [picoseconds [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]] \
                [llength $at_ports] [picoseconds $deviation]]
        }
    }

    lappend lines "" [format "%-40s %-9s %-6s %10s %14s" sram clock corner "arrival ps" "from mean ps"]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {clock corners} $arrivals {
            dict for {corner time} $corners {
                lappend lines [format "%-40s %-9s %-6s %10s %14s" [get_full_name [$pin instance]] $clock $corner \
                    [picoseconds $time] [picoseconds [expr {$time - [dict get $means $clock $corner]}]]]
            }
        }
    }
    write_report $report_dir/${stage}_clocks.txt $lines

    utl::redirectFileBegin $report_dir/${stage}_skew.txt
    report_clock_skew -setup -scenes $::corners
    report_clock_skew -hold -scenes $::corners
    report_clock_latency -scenes $::corners
    utl::redirectFileEnd
}

# overflow of the last global route, from the router's own summary
proc route_overflow {arguments} {
    utl::teeStringBegin
    global_route {*}$arguments
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
        error "no overflow total in the global route summary"
    }
    return $overflow
}

# a separate openroad session, which fails when any of its commands does
proc run_session {commands} {
    set script "set_thread_count 8\nif {\[catch {\n[join $commands \n]\n} message\]} {\n"
    append script "    puts stderr \"session failed: \$message\"\n    exit 1\n}\nexit 0\n"
    exec openroad -no_init -no_splash << $script >@ stdout 2>@ stderr
}

# extraction rewrites the wires that it measures, so it runs on the database in a session of its own that writes only the spef
proc write_extracted_spef {database spef} {
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    file delete $spef
    run_session [list \
        "read_db $database" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $rules" \
        "write_spef $spef"]
    # write_spef only warns when extraction found no wires
    if {![file exists $spef]} {
        error "extraction of $database wrote no spef"
    }
}

# the kit has one set of extraction rules, so every corner reads the same spef
proc read_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/reports.tcl
set out_dir $::env(OUT_DIR)

# parasitics of the routed block
set spef $out_dir/7_route.spef
write_extracted_spef $out_dir/7_route.odb $spef

set input_db $out_dir/7_route.odb
source $flow_dir/lib/corners.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# timing with the extracted parasitics
# the sdc's port loads are timed wrongly until the spef is read again after it
read_parasitics $spef
set ::clock_tree_built 1
read_constraints
read_parasitics $spef
timing_summary 8_eco_before_repair

# anything to repair
# hold keeps 5 ps beyond the sdc's 8 ps, since hold inside the block reads a few ps worse once the block is timed flat at
# the top
set hold_margin 5
set needs_repair [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < $hold_margin * 1e-12} {
        set needs_repair 1
    }
}

proc placement_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set violations 0
set rerouted 0
if {$needs_repair} {
    set state_before [placement_state $block]
    set pins_before [net_pins $block]

    # repair
    # nets that the repair leaves alone keep their extracted parasitics, and changed nets are estimated from placement
    remove_fillers
    est::set_parasitics_src placement
    global_route -start_incremental
    repair_design -slew_margin 0 -cap_margin 0
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 30 -max_utilization 70
    repair_timing -hold -hold_margin $hold_margin -max_utilization 70

    # legalize new and resized cells
    # every other cell is locked, so that its wiring stays valid
    set state_repaired [placement_state $block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $state_before $name]
            && [dict get $state_before $name] eq [dict get $state_repaired $name]} {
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
    # a net is routed again when one of its pins changed or its cell moved or changed size
    set state_after [placement_state $block]
    set pins_after [net_pins $block]
    set stale [dict create]
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set stale $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $state_before $name] && [dict get $state_before $name] eq [dict get $state_after $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set stale [$net getName] 1
            }
        }
    }
    foreach name [dict keys $stale] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set rerouted [dict size $stale]
    puts "eco: $rerouted nets to route again"

    # incremental route
    set overflow [route_overflow [list -end_incremental -verbose -congestion_report_file $report_dir/8_eco_congestion.rpt]]
    if {$overflow > 0} {
        write_db $out_dir/8_eco_failed.odb
        error "incremental global route left $overflow overflow, see $report_dir/8_eco_congestion.rpt"
    }
    detailed_route \
        -output_drc $report_dir/8_eco_drc.rpt \
        -drc_report_iter_step 10 \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]

    # filler
    filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
}

# reports
# nets routed again here carry estimated parasitics, so the figure of record comes from extraction in the finish stage
timing_summary 8_eco
write_report $report_dir/8_eco.txt [list "nets routed again $rerouted" "router violations $violations"]

write_db $out_dir/8_eco.odb

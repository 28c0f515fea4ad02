set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/reports.tcl
set out_dir $::env(OUT_DIR)
set start_dir $::env(ECO_START_DIR)

set input_db $start_dir/6_final.odb
source $flow_dir/lib/corners.tcl
set ::clock_tree_built 1
read_constraints
source $flow_dir/lib/eco.tcl
set port_registers [port_registers]
set block [ord::get_db_block]
set db [ord::get_db]

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}
set cell_list $out_dir/eco1_start_cells.txt
set stream [open $cell_list w]
foreach inst [$block getInsts] {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream

# the patch
exec $::env(PYTHON) scripts/eco_cones.py $start_dir/1_synth.v $out_dir/1_synth.v $out_dir/eco1_generic_frozen.v \
    $out_dir/eco1_generic_patched.v $cell_list $out_dir/eco1_patch.tcl --report $report_dir/eco1_patch.txt >@ stdout
source $out_dir/eco1_patch.tcl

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

# names without escapes
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set touched_nets [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
    }
}
proc find_instance {name} {
    if {![dict exists $::instances $name]} {
        error "eco1: $name is not in the database"
    }
    return [dict get $::instances $name]
}
proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# an input port is read after its own buffer, so that the buffer stays the port's only load
proc resolve {ref} {
    lassign $ref kind name pin
    switch $kind {
        new {
            return [new_net $name]
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        pin {
            set iterm [[find_instance $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "eco1_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "eco1: unknown reference $ref"
}

# cells of the patch
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name pins source
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach connection $pins {
        lassign $connection pin ref
        set net [resolve $ref]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
}

# added registers, as scan flops
set added_registers {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach register $eco_registers {
    lassign $register name master_name clock_ref data_ref output_ref
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> drive flavor]} {
        error "eco1: no scan twin for $master_name"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm D] connect [resolve $data_ref]
    [$inst findITerm QN] connect [resolve $output_ref]
    touch [resolve $data_ref]
    touch [resolve $output_ref]
    lappend added_registers [list $inst $clock_ref]
    lappend added $inst
}

# changed registers take their new cones
set old_drivers {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin ref
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
        set driver [$old getFirstOutput]
        if {$driver ne "NULL"} {
            lappend old_drivers [$driver getInst]
        }
    }
    set net [resolve $ref]
    $iterm connect $net
    touch $net
}

# gates left without loads
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [$master isSequential]} {
        return 0
    }
    if {[regexp {^(ICG|DFF|SDF|TAP|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[$net getBTermCount] > 0} {
                return 0
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    return 0
                }
            }
        }
    }
    return 1
}
# the queue holds names, since a destroyed instance can be queued again through another of its inputs
set removed {}
set queue [lmap inst $old_drivers {$inst getName}]
while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_dead $inst]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        touch $net
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend queue [[$driver getInst] getName]
        }
    }
}
set nets_removed 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
puts "eco1: [llength $added] cells added, [llength $removed] gates removed, $nets_removed nets removed"

# first places beside the logic that each new cell reads and drives
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::estimate $inst]} {
        return [dict get $::estimate $inst]
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# an added register sits by the logic that drives it, so that a late input keeps its path short
set estimate [dict create]
set register_insts [lmap entry $added_registers {lindex $entry 0}]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set xs 0
        set ys 0
        set count 0
        set iterms [$inst getITerms]
        if {[lsearch -exact $register_insts $inst] >= 0} {
            set iterms [list [$inst findITerm D]]
        }
        foreach iterm $iterms {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || $net eq $scan_enable} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || (![dict exists $estimate [$other getInst]] && $round > 0
                                                   && [lsearch -exact $added [$other getInst]] >= 0)} {
                    continue
                }
                if {[lsearch -exact $added [$other getInst]] >= 0 && ![dict exists $estimate [$other getInst]]} {
                    continue
                }
                lassign [pin_point $other] x y
                incr xs $x
                incr ys $y
                incr count
            }
        }
        if {$count > 0} {
            dict set estimate $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $estimate $inst]} {
        error "eco1: [$inst getName] has no placed neighbour"
    }
}

# the new cells spread over bins of 5 um, each up to 55 % of its row area with start cells and new cells with
# their free sites. Placed at their estimates alone, the patch pulled together into a few bins, reaching 73 to 85 %
# cell area where most of the block's bins hold 40 to 55 %, and the route of every net stalled there at about
# 2,000 violations after ten passes, all of them within 30 um of the patch (run 032)
proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}
set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
set bin_fill 0.55
set added_names [dict create]
foreach inst $added {
    dict set added_names [$inst getName] 1
}
set bin_room [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set i [expr {[$box xMin] / $bin_size}]} {$i * $bin_size < [$box xMax]} {incr i} {
        for {set j [expr {[$box yMin] / $bin_size}]} {$j * $bin_size < [$box yMax]} {incr j} {
            set area [expr {double([overlap [$box xMin] [$box xMax] [expr {$i * $bin_size}] [expr {($i + 1) * $bin_size}]])
                            * [overlap [$box yMin] [$box yMax] [expr {$j * $bin_size}] [expr {($j + 1) * $bin_size}]]}]
            dict set bin_room "$i $j" [expr {([dict exists $bin_room "$i $j"] ? [dict get $bin_room "$i $j"] : 0.0)
                                             + $bin_fill * $area}]
        }
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isFiller] || [dict exists $added_names [$inst getName]]} {
        continue
    }
    for {set i [expr {[$box xMin] / $bin_size}]} {$i * $bin_size < [$box xMax]} {incr i} {
        for {set j [expr {[$box yMin] / $bin_size}]} {$j * $bin_size < [$box yMax]} {incr j} {
            if {![dict exists $bin_room "$i $j"]} {
                continue
            }
            set area [expr {double([overlap [$box xMin] [$box xMax] [expr {$i * $bin_size}] [expr {($i + 1) * $bin_size}]])
                            * [overlap [$box yMin] [$box yMax] [expr {$j * $bin_size}] [expr {($j + 1) * $bin_size}]]}]
            dict set bin_room "$i $j" [expr {[dict get $bin_room "$i $j"] - ([$master isBlock] ? 1.0 / $bin_fill : 1.0) * $area}]
        }
    }
}
set spread_moves 0
set bin_count [dict create]
foreach inst $added {
    lassign [dict get $estimate $inst] x y
    set master [$inst getMaster]
    set need [expr {double([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
    set best ""
    set best_distance 0
    dict for {key room} $bin_room {
        if {$room < $need} {
            continue
        }
        lassign $key i j
        set dx [expr {max(0, $i * $bin_size - $x, $x - ($i + 1) * $bin_size)}]
        set dy [expr {max(0, $j * $bin_size - $y, $y - ($j + 1) * $bin_size)}]
        set distance [expr {$dx + $dy}]
        if {$best eq "" || $distance < $best_distance} {
            set best $key
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no bin has room for [$inst getName]"
    }
    dict set bin_room $best [expr {[dict get $bin_room $best] - $need}]
    lassign $best i j
    if {$best_distance > 0} {
        # a cell moved off its estimate takes the next point of a low-discrepancy sequence in its bin, since
        # cells clamped to the bin's edge nearest their estimates piled up there and the legalizer pushed half of
        # them back into the full bin beside it (run 032)
        dict incr bin_count $best
        set k [dict get $bin_count $best]
        set x [expr {$i * $bin_size + int(fmod($k * 0.6180340, 1.0) * ($bin_size - [$master getWidth]))}]
        set y [expr {$j * $bin_size + int(fmod($k * 0.7548777, 1.0) * ($bin_size - [$master getHeight]))}]
        incr spread_moves
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco1: new cells spread over bins of 5 um up to [expr {round(100 * $bin_fill)}] %, $spread_moves moved off their estimates"

# legalization moves new cells only
# new and resized cells keep a site free on each side, as in the release's ECO stage, because an abutting new cell
# can leave a neighbour's pin without router access. Without it, run 030's route stopped on such a pin (DRT-1231)
# and a route of every net still held 156 M1 spacing violations after three passes
proc legalize {} {
    set locked {}
    set free {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lsearch -exact $::resized [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
            lappend free [get_cells [$inst getName]]
        }
    }
    if {[llength $free] > 0} {
        set_placement_padding -instances $free -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set resized {}
legalize

# clock: each added register on the nearest leaf of its own clock and gate
# a leaf's root is the clock port or the clock gate found by walking up through the tree's buffers and inverters
proc clock_root {net} {
    if {[dict exists $::roots $net]} {
        return [dict get $::roots $net]
    }
    set root unknown
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {[$net getBTermCount] > 0} {
            set root [list port [[lindex [$net getBTerms] 0] getName]]
        }
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [list pin [string map {\\ ""} [$inst getName]] GCLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                set root [clock_root $input]
            }
        }
    }
    dict set ::roots $net $root
    return $root
}
# no leaf takes more than two added sinks, so that its slew and arrival move little
set roots [dict create]
set clock_hookups {}
set leaf_added [dict create]
foreach entry $added_registers {
    lassign $entry inst clock_ref
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach other [$block getInsts] {
        if {[lsearch -exact $added $other] >= 0 || ![string match SDFH* [[$other getMaster] getName]]} {
            continue
        }
        set clock_net [[$other findITerm CLK] getNet]
        if {$clock_net eq "NULL" || [clock_root $clock_net] ne $clock_ref} {
            continue
        }
        if {[dict exists $leaf_added [$clock_net getName]] && [dict get $leaf_added [$clock_net getName]] >= 2} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $clock_net
        }
    }
    if {$best eq ""} {
        error "eco1: no leaf of $clock_ref for [$inst getName]"
    }
    set sinks_before [$best getITermCount]
    [$inst findITerm CLK] connect $best
    touch $best
    dict incr leaf_added [$best getName]
    lappend clock_hookups "[$inst getName] on [$best getName], [expr {$sinks_before - 1}] sinks before\
        ([format %.2f [expr {$best_distance / 1000.0}]] um to its nearest sink)"
}

# scan: each added register goes into its chain ahead of the nearest flop of the same clock
set chain_inserts {}
foreach entry $added_registers {
    lassign $entry inst clock_ref
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
            continue
        }
        set clock_net [[$other findITerm CLK] getNet]
        set scan_in [[$other findITerm SI] getNet]
        if {$clock_net eq "NULL" || $scan_in eq "NULL" || [lindex [clock_root $clock_net] 1] ne [lindex $clock_ref 1]} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $other
        }
    }
    if {$best eq ""} {
        error "eco1: no chain for [$inst getName]"
    }
    set scan_in [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    touch $scan_in
    # the scan enable comes from the neighbour's branch of the scan enable tree
    set enable [[$best findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
    lappend chain_inserts "[$inst getName] ahead of [$best getName]"
}

# timing repair on the new logic
# every start cell and net away from the patch is held, so that the repair sees no more than the change. A start
# register beside the patch is left free, since a held load pin stops the buffering of its net (RSZ-3006 in run
# 030)
estimate_parasitics -placement
set held_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set patch_neighbour 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $touched_nets [$net getName]]} {
                set patch_neighbour 1
                break
            }
        }
        if {!$patch_neighbour} {
            $inst setDoNotTouch 1
            incr held_cells
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set figures_placed [eco_figures]
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 10 -sequence "sizeup,buffer" -skip_last_gasp

repair_timing -hold -hold_margin 10
# start registers keep the sizes that the repair gave them. Put back to their start masters after the repair
# (run 032), they drove the patch's loads with their old strength: after the closing rounds 30 pins read 360 ps
# of slew against 320, all on the net of drain_seq_stream[0]_reg/QN, and setup stood at -62 ps. A resized
# register that no longer fits its place is legalized with the new cells, and the moved cells go to the except
# list
set registers_resized 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
        && [lindex [dict get $start_cells [$inst getName]] 0] ne [$inst getMaster]} {
        incr registers_resized
    }
}
puts "eco1: start registers resized by the repair $registers_resized"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        if {[lindex [dict get $start_cells $name] 0] ne [$inst getMaster]} {
            lappend resized $name
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    } elseif {[lsearch -exact $added $inst] < 0} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
legalize
check_placement -verbose

# global route of the touched nets
# their detailed wires are removed only after it, since the incremental global route crashes on a net whose
# wire goes while it runs
set overflow [route_overflow [list -end_incremental -verbose -congestion_report_file $report_dir/eco1_congestion.rpt]]
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
estimate_parasitics -global_routing
set figures_grt [eco_figures]
set patch_pins {}
foreach endpoint $eco_endpoints {
    lappend patch_pins [get_pins "[lindex $endpoint 0]/[lindex $endpoint 1]"]
}
foreach entry $added_registers {
    lappend patch_pins [get_pins -of_objects [get_cells [[lindex $entry 0] getName]] -filter "direction == input"]
}
utl::teeStringBegin
report_checks -path_delay max -to $patch_pins -group_path_count 5 -scene SS
report_checks -path_delay min -to $patch_pins -group_path_count 5 -scene FF
set paths [utl::teeStringEnd]
write_report $report_dir/eco1_grt_paths.txt [split $paths \n]
write_db $out_dir/eco1_grt.odb

# detailed route
# every signal net is routed again from its guides, untouched clock nets aside, as the release's ECO stage does.
# A route of the touched nets alone stops on a pin without access (DRT-1231, a scan enable pin beside an added
# flop), and a second route in the same session, after that stop, stalled at 10,093 violations (run 030).
# The route takes 7 threads, since make runs release 1.2's sign-off on 7 beside it; a route repeats exactly only
# at one thread count, and run 032 routed the spread patch clean at 7
proc route_block {} {
    set_thread_count 7
    set_routing_layers -signal M2-M7 -clock M2-M7
    set failed [catch {detailed_route -output_drc $::report_dir/eco1_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
    return [list $failed $message]
}
set nets_rerouted 0
set clock_kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" && ![dict exists $touched_nets [$net getName]]} {
        incr clock_kept
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr nets_rerouted
}
incr nets_rerouted [dict size $touched_nets]
lassign [route_block] failed message
if {$failed} {
    error "eco1: detailed route stopped: $message"
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    error "eco1: detailed route left $violations violations"
}
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement -verbose

# frozen figures as the flow sees them
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && ![[$inst getMaster] isFiller]
        && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set lines [list \
    "patch cells [llength $eco_cells], added registers [llength $eco_registers]" \
    "cells added [llength $added] (patch, registers and repair)" \
    {*}[lmap entry $added_registers {string cat "  added register " [[lindex $entry 0] getName]}] \
    "gates removed [llength $removed]" \
    {*}[lmap name $removed {string cat "  removed " $name}] \
    "start cells resized [llength $resized]" \
    {*}[lmap name $resized {string cat "  resized " $name}] \
    "start cells moved [llength $moved]" \
    {*}[lmap name $moved {string cat "  moved " $name}] \
    "clock hook-up" \
    {*}[lmap line $clock_hookups {string cat "  " $line}] \
    "scan" \
    {*}[lmap line $chain_inserts {string cat "  " $line}] \
    "nets touched [dict size $touched_nets]" \
    "nets routed again in detail $nets_rerouted, clock nets that kept their wires $clock_kept" \
    "global route overflow $overflow" \
    "router violations $violations" \
    "" \
    [format "%-30s %10s %10s" "" placed grt]]
foreach label {"setup wns SS ps" "setup tns SS ps" "hold wns FF ps" "hold wns SS ps" "slew violations" \
                   "capacitance violations" "port register dev SS ps" "port register dev FF ps" \
                   "clock pin slew SS ps"} placed $figures_placed grt $figures_grt {
    lappend lines [format "%-30s %10s %10s" $label $placed $grt]
}
write_report $report_dir/eco1_edits.txt $lines
# the release's closing rounds append their figures to the ECO stage's edit report under this name
write_report $report_dir/8_eco_edits.txt $lines
write_db $out_dir/8_eco_routed.odb

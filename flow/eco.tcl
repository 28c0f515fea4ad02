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

# clock edits only for clock pin slew
# the distribution is built and balanced in the tree stage, so this stage leaves every clock net, clock cell and
# clock pin as routed, but for registers over the clock pin slew limit (below). In run 027 a clock sink moved here to
# a nearer tap, whose branch arrived 25.6 ps later at FF, and hold at that gate's registers went from -5.4 to -9.7 ps
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}
proc db_iterm {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [$inst findITerm [get_property $pin lib_pin_name]]
}

# the cells and their masters before any edit that moves a pin, so that the legalizer moves only new and resized cells
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
}
# and each clock net's pins, so that the reroute keeps the clock wires and the report counts clock edits. A
# register resized for slew stays on its net and is counted apart
proc pin_signature {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
proc clock_sinks {} {
    set sinks [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            foreach iterm [$net getITerms] {
                dict set sinks [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
            }
        }
    }
    return $sinks
}
set clock_cells_before [clock_sinks]
proc clock_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set signatures [$net getName] [pin_signature $net]
        }
    }
    return $signatures
}
set clock_pins_before [clock_signatures]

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

# slew and capacitance by stronger drivers
# each driver of a net over its slew or capacitance limit is resized to the smallest stronger cell of its own kind (a
# delay cell to a buffer where 10 ps of hold slack at FF remains) whose loads then meet 80 % of their slew limit,
# judged on the extracted wires, which a resize leaves valid. repair_design is not used, because it places a
# long-wire buffer beside its driver and times the new net without parasitics (EST-0027). The nets are taken at 85 %
# of the limit, since the reroute moves slews both ways
proc violating_pins {scene} {
    set pins {}
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators -scene $scene
    set log [utl::teeStringEnd]
    # capacitance pins carry no slew limit
    set section ""
    foreach line [split $log \n] {
        if {[regexp {^max (slew|capacitance)} $line -> section]} {
            continue
        }
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            if {$section eq ""} {
                error "violation line outside a section: $line"
            }
            lappend pins $pin [expr {$section eq "slew" ? $limit : 1e9}]
        }
    }
    return $pins
}
proc stronger_masters {master} {
    set name [$master getName]
    if {[regexp {^HB\d+xp\d+_ASAP7_75t_} $name]} {
        set stem BUF
    } elseif {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_} $name -> stem]} {
        return {}
    }
    set candidates {}
    foreach lib [$::db getLibs] {
        foreach twin [$lib getMasters] {
            set twin_name [$twin getName]
            if {![regexp "^${stem}x(\\d+)f?_ASAP7_75t_(L|SL)\$" $twin_name -> size]
                || [$twin getWidth] <= [$master getWidth] && ![string match HB* $name]
                || [llength [get_lib_cells -quiet */$twin_name]] == 0} {
                continue
            }
            lappend candidates [list [$twin getWidth] [expr {[string match *_SL $twin_name] ? 1 : 0}] $twin_name]
        }
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {lindex $entry 2}]
}
proc violating_nets {} {
    set nets [dict create]
    unset_case_analysis [get_ports test_mode]
    foreach scene {SS FF} {
        foreach {pin limit} [violating_pins $scene] {
            set net [get_nets -quiet -of_objects [get_pins $pin]]
            if {$net eq ""} {
                continue
            }
            set name [get_full_name $net]
            if {![dict exists $nets $name] || [dict get $nets $name] > $limit} {
                dict set nets $name $limit
            }
        }
    }
    set_case_analysis 0 [get_ports test_mode]
    return $nets
}
# the slew limit is the design's, in ps, and a net meets it when every load's slew at either corner does
proc net_loads_meet {net limit ratio} {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        if {[get_property $pin slew_max] > $ratio * $limit} {
            return 0
        }
    }
    return 1
}
# a clock gate's enable is data
proc is_clock_net {dnet} {
    if {[$dnet getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$dnet getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
            return 1
        }
    }
    return 0
}
proc hold_slack_ff {inst} {
    set worst 1.0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set worst [expr {min($worst, [sta::time_ui_sta [get_property $pin slack_min]])}]
    }
    return $worst
}
# the design's slew limit, in ps, as the worst pin of the report gives it
proc slew_limit {} {
    utl::teeStringBegin
    report_check_types -max_slew -scene SS
    set log [utl::teeStringEnd]
    foreach line [split $log \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit]} {
            return $limit
        }
    }
    error "no slew limit in the report: $log"
}
# nets with a load over ratio of its slew limit or over its capacitance limit, at SS or FF, each with its own limit:
# the design's limit is lowered for the reading only, and a pin whose own limit is below the lowered one (the SRAMs'
# 227 ps) keeps it
proc nets_near_limit {limit ratio} {
    set_max_transition [expr {$ratio * $limit}] [current_design]
    set nets [dict create]
    dict for {name reported} [violating_nets] {
        dict set nets $name [expr {abs($reported - $ratio * $limit) < 0.01 ? $limit : $reported}]
    }
    set_max_transition $limit [current_design]
    return $nets
}
set slew_limit [slew_limit]
set resized {}
set unresolved {}
for {set round 1} {$round <= 2} {incr round} {
    set nets [nets_near_limit $slew_limit 0.85]
    set count 0
    dict for {name limit} $nets {
        set dnet [$block findNet $name]
        if {$dnet eq "NULL" || [is_clock_net $dnet]} {
            continue
        }
        set driver [$dnet getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[$inst isDoNotTouch]} {
            continue
        }
        set original [$inst getMaster]
        set cell [get_cells [$inst getName]]
        set chosen ""
        foreach candidate [stronger_masters $original] {
            replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
            if {[string match HB* [$original getName]] && [hold_slack_ff $inst] < 10e-12} {
                break
            }
            set chosen $candidate
            if {[net_loads_meet $name $limit 0.8]} {
                break
            }
        }
        if {$chosen eq ""} {
            replace_cell $cell [lindex [get_lib_cells */[$original getName]] 0]
            lappend unresolved "$name [$inst getName] [$original getName]"
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
        lappend resized [format "%s %s to %s, loads %s" [$inst getName] [$original getName] $chosen \
            [expr {[net_loads_meet $name $limit 0.8] ? "within 80 % of the limit" : "still over 80 % of the limit"}]]
        incr count
    }
    puts "sizing round $round: [dict size $nets] nets over a limit, $count drivers resized"
    if {$count == 0} {
        break
    }
}

# long resistive nets: buffers halfway to clusters of far loads
# resizing leaves the nets whose wire, not their driver, is slow. A wire's own delay grows with the square of its
# length, so the loads of such a net that are over 80 % of their limit are grouped by place into clusters of at most
# 12, and each cluster moves to a new buffer halfway between the driver and the cluster's centre. A net is chosen
# when a load is still over 80 % of its limit after sizing, the sizing's own aim, since nothing else repairs it
# before the reroute. Clock nets are left to the step below, and each buffer is BUFx6f in SLVT. The new nets have no
# extracted wire in this session, so their slews are read in the second session (flow/eco_timing.tcl)
proc far_loads {net limit ratio} {
    set far {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        if {[get_property $pin slew_max] > $ratio * $limit} {
            lappend far $pin
        }
    }
    return $far
}
# clusters of at most size points, {pin x y} each: farthest-point seeds from the driver, then eight rounds of
# nearest-centre assignment; the order of the pins makes it repeatable
proc place_clusters {points dx dy size} {
    set count [expr {([llength $points] + $size - 1) / $size}]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        set best ""
        set best_distance -1
        foreach point $points {
            lassign $point pin x y
            set nearest [expr {abs($x - $dx) + abs($y - $dy)}]
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$nearest > $best_distance} {
                set best_distance $nearest
                set best [list $x $y]
            }
        }
        lappend centres $best
    }
    for {set round 0} {$round < 8} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point pin x y
            set chosen 0
            set chosen_distance -1
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$chosen_distance < 0 || $d < $chosen_distance} {
                    set chosen $index
                    set chosen_distance $d
                }
                incr index
            }
            lset groups $chosen [linsert [lindex $groups $chosen] end $point]
        }
        set centres {}
        foreach group $groups {
            if {[llength $group] == 0} {
                lappend centres [list $dx $dy]
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach point $group {
                set sx [expr {$sx + [lindex $point 1]}]
                set sy [expr {$sy + [lindex $point 2]}]
            }
            lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
    }
    set clusters {}
    foreach group $groups centre $centres {
        if {[llength $group] > 0} {
            lappend clusters [list $centre [lmap point $group {lindex $point 0}]]
        }
    }
    return $clusters
}
# the point halfway, or where that lies on an SRAM, the nearest point towards the driver that keeps 2 um clear of
# every SRAM, since a buffer placed over an SRAM is legalized to its far edge and leaves the whole wire on the driver
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [ord::microns_to_dbu 2.0]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc beside_macros {dx dy cx cy} {
    for {set step 50} {$step >= 0} {incr step -1} {
        set x [expr {round($dx + ($cx - $dx) * $step / 100.0)}]
        set y [expr {round($dy + ($cy - $dy) * $step / 100.0)}]
        set clear 1
        foreach box $::macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return [list $x $y]
        }
    }
    return [list $dx $dy]
}
set split {}
set near [nets_near_limit $slew_limit 0.8]
unset_case_analysis [get_ports test_mode]
set far_by_net [dict create]
dict for {name limit} $near {
    set far [far_loads $name $limit 0.8]
    if {[llength $far] > 0} {
        dict set far_by_net $name $far
    }
}
set_case_analysis 0 [get_ports test_mode]
set index 0
dict for {name far} $far_by_net {
    set dnet [$block findNet $name]
    if {$dnet eq "NULL" || [$dnet isSpecial] || [is_clock_net $dnet]} {
        continue
    }
    set driver [$dnet getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set loads_before [expr {[llength [$dnet getITerms]] - 1}]
    lassign [$driver getAvgXY] -> dx dy
    set points {}
    foreach pin $far {
        lassign [[db_iterm $pin] getAvgXY] -> x y
        lappend points [list $pin $x $y]
    }
    set cell BUFx6f_ASAP7_75t_SL
    set parts {}
    foreach cluster [place_clusters $points $dx $dy 12] {
        lassign $cluster centre pins
        lassign $centre cx cy
        lassign [beside_macros $dx $dy $cx $cy] px py
        set x [ord::dbu_to_microns $px]
        set y [ord::dbu_to_microns $py]
        # the tool adds a number of its own to both names
        set buffer [insert_buffer -net $name -load_pins $pins -location [list $x $y] \
                        -buffer_cell [lindex [get_lib_cells */$cell] 0] -buffer_name eco_split_ -net_name eco_split_net_]
        if {$buffer eq "" || [set inst [sta::sta_to_db_inst $buffer]] eq "NULL"} {
            error "insert_buffer left no buffer on $name"
        }
        lappend parts [format "%d to %s at %.1f %.1f" [llength $pins] [$inst getName] $x $y]
        incr index
    }
    lappend split [format "%s %s, %d of %d loads: %s" $name $cell \
        [llength $far] $loads_before [join $parts ", "]]
}
puts "long nets split: [llength $split] nets, $index buffers"
foreach line $split {
    puts "  $line"
}

# registers over the clock pin slew limit
# the limit of 60 ps holds at TT, which this stage does not load. The reading here is the worse of SS and FF, and FF
# reads these wires slower than TT, since its pins load them more. A register far from its leaf driver has a slew
# that depends on the route, so registers over 54 ps are moved, in clusters of at most 12, to a buffer halfway to the
# cluster's centre, as the long data nets above. The buffer makes the moved registers later by about its own delay
# (18 ps at SS, run 037), and the hold repair below times them. A port register moves too, since the limit binds it
# as well, and the second session reads the port registers' spread from the mean again
proc leaf_registers {} {
    set registers [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                dict lappend registers [$net getName] [$iterm getInst]
            }
        }
    }
    return $registers
}
set clock_slew_limit 60e-12
set clock_split {}
set clock_left {}
set clock_buffers 0
dict for {name registers} [leaf_registers] {
    set worst 0.0
    set points {}
    foreach inst $registers {
        set pin [get_pins [$inst getName]/CLK]
        set slew [clock_pin_slew $pin]
        if {$slew <= 0.9 * $clock_slew_limit} {
            continue
        }
        set worst [expr {max($worst, $slew)}]
        lassign [[$inst findITerm CLK] getAvgXY] -> x y
        lappend points [list $pin $x $y]
    }
    set driver [[$block findNet $name] getFirstOutput]
    if {[llength $points] == 0} {
        continue
    }
    if {$driver eq "NULL"} {
        lappend clock_left "$name, no driving cell"
        continue
    }
    lassign [$driver getAvgXY] -> dx dy
    set parts {}
    foreach cluster [place_clusters $points $dx $dy 12] {
        lassign $cluster centre pins
        lassign $centre cx cy
        lassign [beside_macros $dx $dy $cx $cy] px py
        set x [ord::dbu_to_microns $px]
        set y [ord::dbu_to_microns $py]
        set buffer [insert_buffer -net $name -load_pins $pins -location [list $x $y] \
                        -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_SL] 0] -buffer_name eco_clock_ \
                        -net_name eco_clock_net_]
        if {$buffer eq "" || [set inst [sta::sta_to_db_inst $buffer]] eq "NULL"} {
            error "insert_buffer left no buffer on $name"
        }
        [[output_iterm $inst] getNet] setSigType CLOCK
        lappend parts [format "%d to %s at %.1f %.1f" [llength $pins] [$inst getName] $x $y]
        incr clock_buffers
    }
    lappend clock_split [format "%s, %.1f ps: %s" $name [expr {$worst * 1e12}] [join $parts ", "]]
}
puts "clock leaves split: [llength $clock_split], $clock_buffers buffers"
foreach line [concat $clock_split $clock_left] {
    puts "  $line"
}
set figures_sized [eco_figures]

# hold at FF with a margin for the reroute
# the detailed route of every net below moves hold at FF, and the swaps after it cannot mend a path behind an RVT
# delay cell, so the hold repair aims at 10 ps. A hold buffer may take setup slack only down to 10 ps
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -setup_margin 10 -max_utilization 70
set buffers_hold 0
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        incr buffers_hold
    }
}
set figures_hold [eco_figures]
# legalize
# cells that were there before and kept their footprint are locked, so only the new and resized cells move. Those
# keep a site clear on each side, because an abutting new cell can leave a neighbour's pin without a router access
# point (DRT-1231)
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

set overflow [route_overflow [list -end_incremental -verbose -congestion_report_file $report_dir/8_eco_congestion.rpt]]

# detailed route from the guides
# every signal wire is destroyed and the whole block is routed again from its guides, because a route of the touched
# nets alone stops on untouched pins without access points (DRT-1231) and does not converge. The clock nets whose
# pins and cells no edit changed keep their wires, since routing them again moves the clock arrivals that the edits
# were judged on. Should the router stop with those wires kept, they are destroyed too and the route runs again on
# every net
proc route_block {report_dir} {
    set_thread_count 14
    set_routing_layers -signal M2-M7 -clock M2-M7
    set failed [catch {detailed_route -output_drc $report_dir/8_eco_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
    set_thread_count 8
    return [list $failed $message]
}
set touched_names [dict create]
foreach inst $touched {
    dict set touched_names [$inst getName] 1
}
set rerouted_all 0
set clock_kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" && [dict exists $clock_pins_before $name]
        && [dict get $clock_pins_before $name] eq [pin_signature $net]} {
        set moved 0
        foreach iterm [$net getITerms] {
            if {[dict exists $touched_names [[$iterm getInst] getName]]} {
                set moved 1
                break
            }
        }
        if {!$moved} {
            incr clock_kept
            continue
        }
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted_all
}
lassign [route_block $report_dir] failed message
set route_again ""
if {$failed} {
    puts "detailed route with $clock_kept clock nets kept stopped: $message"
    set route_again "stopped with the clock nets kept ([string range $message 0 160]), routed again with every net"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted_all
        }
    }
    set clock_kept 0
    lassign [route_block $report_dir] failed message
    if {$failed} {
        error "the ECO's detailed route stopped: $message"
    }
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    error "the ECO's detailed route left $violations violations"
}

# filler
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement -verbose

# clock nets against the routed block
set clock_edits {}
set clock_pins_after [clock_signatures]
dict for {name pins} $clock_pins_before {
    if {![dict exists $clock_pins_after $name]} {
        lappend clock_edits "$name removed"
    } elseif {[dict get $clock_pins_after $name] ne $pins} {
        lappend clock_edits "$name pins changed"
    }
}
dict for {name pins} $clock_pins_after {
    if {![dict exists $clock_pins_before $name]} {
        lappend clock_edits "$name added"
    }
}
set clock_cells_resized {}
dict for {name master} [clock_sinks] {
    if {[dict exists $clock_cells_before $name] && [dict get $clock_cells_before $name] ne $master} {
        lappend clock_cells_resized "$name [dict get $clock_cells_before $name] to $master"
    }
}

# edit session report
# the timing after the reroute is read in a session of its own (flow/eco_timing.tcl), since a reading in this
# session can disagree with a fresh one on the same wires
set lines [list \
    "cells to SLVT $swaps_setup" \
    "cells to a slower flavor for hold $swaps_hold" \
    "clock edits (clock nets with pins moved, added or removed) [llength $clock_edits]" \
    {*}[lmap line $clock_edits {string cat "  " $line}] \
    "cells on clock nets resized in place [llength $clock_cells_resized]" \
    {*}[lmap line $clock_cells_resized {string cat "  " $line}] \
    "drivers resized for slew and capacitance [llength $resized]" \
    {*}[lmap line $resized {string cat "  " $line}] \
    "nets over a limit left unsized [llength $unresolved]" \
    {*}[lmap line $unresolved {string cat "  " $line}] \
    "long nets split by buffers halfway to clusters of far loads [llength $split], buffers $index" \
    {*}[lmap line $split {string cat "  " $line}] \
    "clock leaves split at their register clock pin slew [llength $clock_split], buffers $clock_buffers" \
    {*}[lmap line $clock_split {string cat "  " $line}] \
    "leaves over 54 ps left unsplit [llength $clock_left]" \
    {*}[lmap line $clock_left {string cat "  " $line}] \
    "cells added by the hold repair $buffers_hold" \
    "cells resized or added [llength $touched]" \
    "global route overflow $overflow" \
    "nets routed again in detail $rerouted_all" \
    "clock nets that kept their wires $clock_kept" \
    {*}[expr {$route_again eq "" ? {} : [list "  $route_again"]}] \
    "router violations $violations" \
    "" \
    [format "%-30s %10s %10s %10s %10s" "" routed swapped sized hold]]
foreach label {"setup wns SS ps" "setup tns SS ps" "hold wns FF ps" "hold wns SS ps" "slew violations" \
                   "capacitance violations" "port register dev SS ps" "port register dev FF ps" \
                   "clock pin slew SS ps"} \
    routed $figures_routed swapped $figures_swapped sized $figures_sized hold $figures_hold {
    lappend lines [format "%-30s %10s %10s %10s %10s" $label $routed $swapped $sized $hold]
}
write_report $report_dir/8_eco_edits.txt $lines

write_db $out_dir/8_eco_routed.odb

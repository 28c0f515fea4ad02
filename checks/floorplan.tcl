#!/bin/sh
# the shell runs the lines up to exec, and openroad the rest \
unset CHECK_DB CHECK_GDS CHECK_FLOORPLAN_DB CHECK_SDC CHECK_PENDING; for argument; do case $argument in --pending) export CHECK_PENDING=1 ;; *) if [ -z "$CHECK_DB" ]; then export CHECK_DB=$(realpath -m -s "$argument"); else export CHECK_FLOORPLAN_DB=$(realpath -m -s "$argument"); fi ;; esac; done; \
exec openroad -exit -no_init -no_splash "$0"

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source checks/common.tcl
set check_name floorplan
set check_key [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "pce"}]-own-floorplan

set placed_path [expr {[info exists ::env(CHECK_DB)] ? [repo_path $::env(CHECK_DB)] : "build/pce/4_place.odb"}]
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? [repo_path $::env(CHECK_FLOORPLAN_DB)] : \
    [file join [file dirname $placed_path] 2_floorplan.odb]}]

set db [load_design $placed_path]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# utilization
# the outline is set from the synthesized area at 47 %, and placement adds buffers and scan flops on top of that
set planned_utilization 47.0
set utilization_tolerance 1.0
set placed_utilization [utilization $block]
set flow_utilization [flow_setting utilization]
puts [format "utilization placed %.1f %%, flow setting %s" $placed_utilization \
    [expr {$flow_utilization eq "" ? "missing" : $flow_utilization}]]
if {$flow_utilization eq "" || abs(100.0 * $flow_utilization - $planned_utilization) > 0.05} {
    miss "flow utilization setting '$flow_utilization', not [expr {$planned_utilization / 100.0}]"
}
if {$floorplan_path eq $placed_path} {
    set floorplan_block $block
} elseif {[file extension $floorplan_path] eq ".odb" && [file exists $floorplan_path]} {
    set floorplan_block [[[open_database $floorplan_path] getChip] getBlock]
} else {
    set floorplan_block ""
    miss "floorplan database $floorplan_path missing"
}
if {$floorplan_block ne ""} {
    set floorplan_utilization [utilization $floorplan_block]
    puts [format "utilization floorplan %.1f %% (%.1f %% planned)" $floorplan_utilization $planned_utilization]
    if {abs($floorplan_utilization - $planned_utilization) > $utilization_tolerance} {
        miss [format "floorplan utilization %.1f %% against %.0f %%" $floorplan_utilization $planned_utilization]
    }
}

# macros and their halos
set flow_halo [flow_setting halo]
set macros {}
set halo_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    } elseif {$flow_halo ne ""} {
        set margin [expr {round($flow_halo * $dbu)}]
        set margins [list $margin $margin $margin $margin]
    } else {
        miss "macro [$inst getName] has no halo and the flow sets none"
        continue
    }
    lappend halo_boxes [list $inst [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
        [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
}

# keep-outs
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach entry $halo_boxes {
        lassign $entry macro x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders "[$inst getName] by [$macro getName]"
        }
    }
}
puts "keep-outs: [llength $halo_boxes] macro halos, [llength $intruders] cells inside"
foreach intruder [lrange $intruders 0 9] {
    puts "  $intruder"
}
if {[llength $intruders] > 0} {
    miss "[llength $intruders] cells inside macro halos (first [lindex $intruders 0])"
}

# pin sides
set sides {
    ing_* west
    drn_* east
    axi_* south
    ring_* north
    ft_in_* north
    ft_out_* south
    scan_* north
    test_mode north
    clk north
    ft_clk north
    rst_n north
    link_rst_n north
    ft_rst_n north
}
set wrong_side {}
set unplaced {}
set checked_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    if {[llength $boxes] == 0} {
        lappend unplaced $name
        continue
    }
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        continue
    }
    incr checked_pins
    set box [lindex $boxes 0]
    set touching {}
    if {[$box xMin] <= [$die xMin]} { lappend touching west }
    if {[$box xMax] >= [$die xMax]} { lappend touching east }
    if {[$box yMin] <= [$die yMin]} { lappend touching south }
    if {[$box yMax] >= [$die yMax]} { lappend touching north }
    if {$wanted ni $touching} {
        lappend wrong_side "$name [expr {[llength $touching] ? [join $touching /] : {inside}}] not $wanted"
    }
}
puts "pin sides: $checked_pins pins checked, [llength $wrong_side] on the wrong side, [llength $unplaced] unplaced"
foreach pin [lrange $wrong_side 0 9] {
    puts "  $pin"
}
if {[llength $wrong_side] > 0} {
    miss "[llength $wrong_side] pins on the wrong side (first [lindex $wrong_side 0])"
}
if {[llength $unplaced] > 0} {
    miss "[llength $unplaced] pins unplaced (first [lindex $unplaced 0])"
}

# macro rows and orientation
# an edge macro may stand back from the core edge by its halo and one row, because the flow snaps it to the rows
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set edge_tolerance [expr {($flow_halo ne "" ? $flow_halo : 0.0) + $row_height + 0.001}]
set banks {}
set staging {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend banks [list [[$inst getBBox] xMin] $inst] }
        fakeram7_64x256 { lappend staging [list [[$inst getBBox] xMin] $inst] }
    }
}
set staging [lmap entry [lsort -integer -index 0 $staging] {lindex $entry 1}]
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] == 0 || [llength $banks] % 2 != 0} {
    miss "[llength $banks] bank macros, not a whole number of pairs"
}
set orientation_errors {}
for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
    set left [lindex $banks $index]
    set right [lindex $banks [expr {$index + 1}]]
    if {[$left getOrient] ne "MY"} {
        lappend orientation_errors "[$left getName] [$left getOrient] not MY"
    }
    if {[$right getOrient] ne "R0"} {
        lappend orientation_errors "[$right getName] [$right getOrient] not R0"
    }
}
foreach inst $banks {
    set gap [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    if {$gap > $edge_tolerance} {
        lappend orientation_errors [format "%s %.2f um below the north core edge" [$inst getName] $gap]
    }
}
foreach inst $staging {
    set gap [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
    if {$gap > $edge_tolerance} {
        lappend orientation_errors [format "%s %.2f um above the south core edge" [$inst getName] $gap]
    }
}
if {[llength $staging] != 2} {
    lappend orientation_errors "[llength $staging] staging macros, not 2"
} else {
    foreach inst $staging wanted {MY R0} {
        if {[$inst getOrient] ne $wanted} {
            lappend orientation_errors "[$inst getName] [$inst getOrient] not $wanted"
        }
    }
}
puts "macros: [expr {[llength $banks] / 2}] bank pairs, [llength $staging] staging buffers, [llength $orientation_errors] errors"
foreach error [lrange $orientation_errors 0 9] {
    puts "  $error"
}
if {[llength $orientation_errors] > 0} {
    miss "[llength $orientation_errors] macro placement errors (first [lindex $orientation_errors 0])"
}

# routing layers
set routing_layers {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
puts "technology routing layers: $routing_layers"
if {[lindex $routing_layers end] ne "M7" || [llength $routing_layers] != 7} {
    miss "technology routing layers are $routing_layers, not M1 to M7"
}
set signal_layers [flow_routing_layers signal]
puts "flow signal layers: [expr {$signal_layers eq "" ? "not set" : $signal_layers}]"
if {$signal_layers ne "M2-M7"} {
    miss "flow signal routing layers [expr {$signal_layers eq "" ? "not set" : $signal_layers}], not M2-M7"
}

# scan chains
set chain_limit 600
set chains [trace_scan_chains $block]
set chained [dict create]
set chain_errors {}
set shared_ends {}
foreach chain $chains {
    lassign $chain scan_in scan_out flops inversions
    if {[llength $flops] == 0} {
        continue
    }
    set clocks [lsort -unique [lmap flop $flops {clock_root $flop}]]
    set shared [lsearch -all -inline -index 0 [scan_successors [[[lindex $flops end] findITerm QN] getNet]] port]
    if {[llength $shared] > 1} {
        lappend shared_ends "$scan_in ([join [lmap step $shared {lindex $step 1}] ,])"
    }
    puts [format "chain %-12s %4d flops, %-16s %s" $scan_in [llength $flops] "to $scan_out," [join $clocks ,]]
    regexp {\[(\d+)\]} $scan_in -> in_index
    if {![regexp {\[(\d+)\]} $scan_out -> out_index] || $out_index != $in_index} {
        lappend chain_errors "$scan_in ends at '$scan_out'"
    }
    if {[llength $flops] > $chain_limit} {
        lappend chain_errors "$scan_in has [llength $flops] flops"
    }
    if {[llength $clocks] != 1} {
        lappend chain_errors "$scan_in mixes [join $clocks ,]"
    }
    foreach flop $flops {
        dict set chained $flop 1
    }
}
set unscanned 0
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && ![dict exists $chained $inst]} {
        incr unscanned
    }
}
if {[llength $shared_ends] > 0} {
    puts "chains whose last flop also drives a functional port: [join $shared_ends {, }]"
}
set stitched [llength [lsearch -all -index 2 -not $chains {}]]
puts "scan: [llength $chains] scan inputs, $stitched chains stitched, [dict size $chained] flops on chains, $unscanned flops off them"
if {$stitched == 0} {
    miss "scan chains not stitched"
} else {
    if {$stitched != [llength $chains]} {
        lappend chain_errors "$stitched of [llength $chains] scan inputs lead to a chain"
    }
    if {$unscanned > 0} {
        lappend chain_errors "$unscanned flops on no chain"
    }
}
foreach error [lrange $chain_errors 0 9] {
    puts "  $error"
}
if {[llength $chain_errors] > 0} {
    miss "[llength $chain_errors] scan chain errors (first [lindex $chain_errors 0])"
}

finish

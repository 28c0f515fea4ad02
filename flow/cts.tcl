set flow_dir [file dirname [file normalize [info script]]]
set input_db $::env(OUT_DIR)/4_place.odb
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/reports.tcl
set block [ord::get_db_block]

read_constraints

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc add_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name ($master)"
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    $net setSigType CLOCK
    return $net
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# clk sinks
set clk_net [[$block findBTerm clk] getNet]
set clk_gates {}
set clk_sinks {}
set sram_pins {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clk_gates $inst
    } else {
        lappend clk_sinks [list free $iterm]
    }
}
# a gated register's owner is its gate's name: object handles carry memory addresses, so sorting by them would
# change the group order, and with it the layout, from one run to the next
foreach gate $clk_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend clk_sinks [list [$gate getName] $iterm]
        }
    }
}
puts "clk: [llength $clk_sinks] registers, [llength $clk_gates] clock gates, [llength $sram_pins] srams"

# tap grid
# columns at the centres of the bank channels, where the bank row has cell rows, and rows at the quarters of the
# core height
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match g_bank* [$inst getName]]} {
        lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
    error "[llength $banks] bank macros, not 8"
}
set columns {}
foreach {west east} $banks {
    lappend columns [expr {([lindex $west 1] + [lindex $east 0]) / 2.0 / $dbu}]
}
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set rows {}
foreach k {1 3 5 7} {
    lappend rows [expr {$core_y0 + $core_height * $k / 8.0}]
}
set spine_y [expr {$core_y0 + $core_height / 2.0}]
set centre_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2.0}]

proc nearest {values value} {
    set best 0
    for {set k 1} {$k < [llength $values]} {incr k} {
        if {abs([lindex $values $k] - $value) < abs([lindex $values $best] - $value)} {
            set best $k
        }
    }
    return $best
}

# groups: a gate's registers by tap, small shares joined to the same gate's nearest share, large ones halved
set shares [dict create]
foreach sink $clk_sinks {
    lassign $sink owner iterm
    lassign [pin_xy $iterm] x y
    set key [list $owner [nearest $columns $x] [nearest $rows $y]]
    dict lappend shares $key [list $iterm $x $y]
}
proc share_centre {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
while {1} {
    set small {}
    foreach key [dict keys $shares] {
        set size [llength [dict get $shares $key]]
        if {$size >= 16} {
            continue
        }
        set others [lsearch -all -inline -exact -index 0 [dict keys $shares] [lindex $key 0]]
        if {[llength $others] > 1 && ($small eq "" || $size < [lindex $small 1])} {
            set small [list $key $size]
        }
    }
    if {$small eq ""} {
        break
    }
    set key [lindex $small 0]
    lassign [share_centre [dict get $shares $key]] cx cy
    set target ""
    foreach other [lsearch -all -inline -exact -index 0 [dict keys $shares] [lindex $key 0]] {
        if {$other eq $key} {
            continue
        }
        set distance [expr {abs([lindex $columns [lindex $other 1]] - $cx) + abs([lindex $rows [lindex $other 2]] - $cy)}]
        if {$target eq "" || $distance < $best_distance} {
            set target $other
            set best_distance $distance
        }
    }
    dict lappend shares $target {*}[dict get $shares $key]
    dict unset shares $key
}
proc halve {points} {
    if {[llength $points] <= 96} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ordered [lsort -real -index $axis $points]
    set half [expr {[llength $ordered] / 2}]
    return [concat [halve [lrange $ordered 0 $half-1]] [halve [lrange $ordered $half end]]]
}
set groups {}
foreach key [lsort [dict keys $shares]] {
    foreach part [halve [dict get $shares $key]] {
        lappend groups [list {*}$key $part]
    }
}

# clock sinks off their nets
foreach iterm [concat $sram_pins [lmap gate $clk_gates {$gate findITerm CLK}]] {
    $iterm disconnect
}
foreach sink $clk_sinks {
    [lindex $sink 1] disconnect
}

# top level
# an h-tree from the centre of the spine. Buffers stand at the nodes that fall on cell rows: the centre, the two
# first-level nodes on the spine, the eight third-level nodes in the bank channels and the south region, and the
# taps, so that each drives equal wire to each of its loads
# double spacing only: at double width the detailed route left rectangle-only violations on M4 and M5 along these
# nets (run 026)
create_ndr -name clock_top -spacing {*2}
set root_x [expr {double([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2.0 / $dbu}]
set root_y [expr {double([$core yMax]) / $dbu - 3.0}]
set root [add_cell clkbuf_top_root BUFx24_ASAP7_75t_SL $root_x $root_y]
[$root findITerm A] connect $clk_net
set trunk [add_net clknet_top_trunk]
[$root findITerm Y] connect $trunk
set centre [add_cell clkbuf_top_centre BUFx24_ASAP7_75t_SL $centre_x $spine_y]
[$centre findITerm A] connect $trunk
set centre_net [add_net clknet_top_centre]
[$centre findITerm Y] connect $centre_net
set top_nets [list $trunk $centre_net]
set taps [dict create]
foreach half {0 1} {
    set half_x [expr {([lindex $columns [expr {2 * $half}]] + [lindex $columns [expr {2 * $half + 1}]]) / 2.0}]
    set branch [add_cell clkbuf_top_h$half BUFx24_ASAP7_75t_SL $half_x $spine_y]
    [$branch findITerm A] connect $centre_net
    set branch_net [add_net clknet_top_h$half]
    [$branch findITerm Y] connect $branch_net
    lappend top_nets $branch_net
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        foreach pair {0 1} {
            set pair_y [expr {([lindex $rows [expr {2 * $pair}]] + [lindex $rows [expr {2 * $pair + 1}]]) / 2.0}]
            set node [add_cell clkbuf_top_c${column}_p$pair BUFx16f_ASAP7_75t_SL [lindex $columns $column] $pair_y]
            [$node findITerm A] connect $branch_net
            set node_net [add_net clknet_top_c${column}_p$pair]
            [$node findITerm Y] connect $node_net
            lappend top_nets $node_net
            foreach row [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
                set tap [add_cell clkbuf_tap_c${column}_r$row BUFx24_ASAP7_75t_SL [lindex $columns $column] [lindex $rows $row]]
                [$tap findITerm A] connect $node_net
                set tap_net [add_net clknet_tap_c${column}_r$row]
                [$tap findITerm Y] connect $tap_net
                lappend top_nets $tap_net
                dict set taps [list $column $row] $tap_net
            }
        }
    }
}
foreach net $top_nets {
    assign_ndr -ndr clock_top -net [$net getName]
}

# gate copies and ungated groups
# every copy is an slvt gate beside its tap with the original's enables, and an ungated group gets a buffer of
# about the gate's delay in its place, so that every register sees the same stages
set local_nets {}
set copies [dict create]
set offset [dict create]
foreach group $groups {
    lassign $group owner column row points
    set tap_net [dict get $taps [list $column $row]]
    dict incr offset [list $column $row]
    set slot [dict get $offset [list $column $row]]
    set x [expr {[lindex $columns $column] + 1.5 * (($slot % 4) - 1.5)}]
    set y [expr {[lindex $rows $row] + 0.54 * (($slot / 4) - 3)}]
    if {$owner eq "free"} {
        set name clkbuf_free_c${column}_r${row}_$slot
        set driver [add_cell $name BUFx8_ASAP7_75t_SL $x $y]
        [$driver findITerm A] connect $tap_net
        set net [add_net clknet_free_c${column}_r${row}_$slot]
        [$driver findITerm Y] connect $net
    } else {
        dict incr copies $owner
        set count [dict get $copies $owner]
        set gate [$block findInst $owner]
        set old_net [[$gate findITerm GCLK] getNet]
        if {$count == 1} {
            set driver $gate
            $driver swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
            $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            set net $old_net
        } else {
            set driver [add_cell "${owner}_copy$count" ICGx3_ASAP7_75t_SL $x $y]
            foreach pin {ENA SE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [add_net "[$old_net getName]_copy$count"]
            [$driver findITerm GCLK] connect $net
        }
        [$driver findITerm CLK] connect $tap_net
    }
    foreach point $points {
        [lindex $point 0] connect $net
    }
    lappend local_nets [$net getName]
}
puts "clk: [llength $groups] groups, [dict size $copies] gates with [tcl::mathfunc::round [::tcl::mathop::+ {*}[dict values $copies]]] copies, [llength [lsearch -all -index 0 $groups free]] ungated groups"

# srams
# a branch from the nearest tap, a buffer there and one beside the pin, two stages against the registers' three
foreach iterm $sram_pins {
    lassign [pin_xy $iterm] pin_x pin_y
    set column [nearest $columns $pin_x]
    set row [nearest $rows $pin_y]
    set sram [[$iterm getInst] getName]
    set feed [add_cell clkbuf_sram_feed_$sram BUFx12_ASAP7_75t_SL [lindex $columns $column] [expr {[lindex $rows $row] + 2.7}]]
    [$feed findITerm A] connect [dict get $taps [list $column $row]]
    set feed_net [add_net clknet_sram_feed_$sram]
    [$feed findITerm Y] connect $feed_net
    set outline [[$iterm getInst] getBBox]
    set side [expr {$pin_x < ([$outline xMin] + [$outline xMax]) / 2.0 / $dbu ? -1.5 : 1.5}]
    set buffer [add_cell clkbuf_sram_$sram BUFx12_ASAP7_75t_SL [expr {$pin_x + $side}] $pin_y]
    [$buffer findITerm A] connect $feed_net
    set pin_net [add_net clknet_sram_$sram]
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
}

# ft_clk block
# the registers move into one block under the feed-through pins, below the clk spine at about the half height of
# the core, which splits the equal input and output budgets, each bit under its own pin column in one of 28 rows.
# The gate ahead of each register and the inverter behind it move along, and the repeaters that placement left
# between them and the port buffers are removed, since they stand where the register was and would send each
# path back across the core
set ft_net [[$block findBTerm ft_clk] getNet]
set ft_sinks [lmap iterm [$ft_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
proc port_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {double([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
set ft_x0 [port_x "ft_in_data\[0\]"]
set ft_x1 [port_x "ft_in_data\[271\]"]
if {$ft_x1 < $ft_x0} {
    lassign [list $ft_x0 $ft_x1] ft_x1 ft_x0
}
set block_rows 28
set block_y0 [expr {$spine_y - 2.0 - $block_rows * 0.27}]

# repeaters back from a net to a port of the pattern, or nothing where the path meets another gate first
# the buffer on the port's own net is the port buffer and stays, whatever its name: placement's repair names some
# of them wire* and place*, and run 027 lost 81 of them
proc repeaters_to_port {net pattern} {
    set repeaters {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms] == 1 && [string match $pattern [[lindex $bterms 0] getName]]} {
                return $repeaters
            }
            return {}
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
        if {[$net getBTermCount] == 0} {
            lappend repeaters $inst
        }
    }
}

set others {}
set ft_movers {}
set ft_repeaters {}
foreach iterm $ft_sinks {
    set inst [$iterm getInst]
    set bit -1
    regexp {^ft_out_data\\\[(\d+)\\\]_reg$} [$inst getName] -> bit
    if {$bit < 0} {
        lappend others $inst
        continue
    }
    set x [port_x "ft_in_data\[$bit\]"]
    set y [expr {$block_y0 + 0.27 * ($bit % $block_rows)}]
    lappend ft_movers [list $inst $x $y]

    # input side
    set net [[$inst findITerm D] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        if {[string match BUF* [[$gate getMaster] getName]]} {
            lappend ft_repeaters $gate
            set net [[$gate findITerm A] getNet]
            continue
        }
        lappend ft_movers [list $gate [expr {$x - 1.0}] $y]
        foreach input [$gate getITerms] {
            if {[$input isInputSignal]} {
                lappend ft_repeaters {*}[repeaters_to_port [$input getNet] ft_in_data*]
            }
        }
        break
    }

    # output side
    set net [[$inst findITerm QN] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set next ""
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || ![regexp {^(BUF|INV)} [[$next getMaster] getName]]} {
            break
        }
        if {[string match INV* [[$next getMaster] getName]]} {
            lappend ft_movers [list $next [expr {$x + 1.4}] $y]
        } elseif {[[[$next findITerm Y] getNet] getBTermCount] == 0} {
            lappend ft_repeaters $next
        }
        set net [[$next findITerm Y] getNet]
    }
}
# by name, for the same reason as the clock groups
set ft_repeaters [lsort -unique [lmap inst $ft_repeaters {$inst getName}]]
set cell_count [llength [$block getInsts]]
if {[llength $ft_repeaters] > 0} {
    remove_buffers {*}$ft_repeaters
}
if {[llength [$block getInsts]] != $cell_count - [llength $ft_repeaters]} {
    error "remove_buffers took [expr {$cell_count - [llength [$block getInsts]]}] cells, not the [llength $ft_repeaters] feed-through repeaters"
}
foreach mover $ft_movers {
    lassign $mover inst x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
set k 0
foreach inst $others {
    $inst setLocation [expr {round(($ft_x0 - 3.0) * $dbu)}] [expr {round(($block_y0 + 0.54 * $k) * $dbu)}]
    incr k
}
puts "ft_clk: [llength $ft_movers] cells moved into the block, [llength $ft_repeaters] repeaters removed"
set ft_root [add_cell clkbuf_top_ft BUFx24_ASAP7_75t_SL \
    [expr {double([[[$block findBTerm ft_clk] getBBox] xMin] + [[[$block findBTerm ft_clk] getBBox] xMax]) / 2.0 / $dbu}] $root_y]
foreach iterm $ft_sinks {
    $iterm disconnect
}
[$ft_root findITerm A] connect $ft_net
set ft_trunk [add_net clknet_top_ft]
[$ft_root findITerm Y] connect $ft_trunk
assign_ndr -ndr clock_top -net clknet_top_ft
set ft_block [add_cell clkbuf_ft_block BUFx24_ASAP7_75t_SL [expr {($ft_x0 + $ft_x1) / 2.0}] [expr {$block_y0 + $block_rows * 0.27 / 2.0}]]
[$ft_block findITerm A] connect $ft_trunk
set ft_block_net [add_net clknet_ft_block]
[$ft_block findITerm Y] connect $ft_block_net
foreach iterm $ft_sinks {
    $iterm connect $ft_block_net
}
lappend local_nets clknet_ft_block
puts "ft_clk: [llength $ft_sinks] sinks in a block from x [format %.1f $ft_x0] to [format %.1f $ft_x1] um at y [format %.1f $block_y0] um"

# ring_clk and its gates keep the tree builder's tree
set ring_net [[$block findBTerm ring_clk] getNet]
lappend local_nets [$ring_net getName]
foreach iterm [$ring_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend local_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
}
global_connect
detailed_placement
check_placement -verbose

# local trees
clock_tree_synthesis -clk_nets [join $local_nets " "] \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -dont_use_dummy_load
global_connect

# scan chains by leaf clock
# placement stitched the chains by position alone, so neighbours often sat on leaf nets up to 100 ps apart and
# hold repair buffered those links. Each chain keeps its flops and ports and is stitched again one leaf net after
# another, along a path down the west half of its flops and back up the east half, since both scan ports are on
# the north edge.

# the flop or scan_in port behind a scan input, the net next to that port, and the buffers in between
proc scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    set head_net $net
    set repeaters {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1} {
                error "scan input of [$inst getName] comes from no cell and no port"
            }
            return [list [[lindex $bterms 0] getName] $head_net $repeaters]
        }
        set driver_inst [$driver getInst]
        set master_name [[$driver_inst getMaster] getName]
        if {[string match SDF* $master_name]} {
            return [list $driver_inst $head_net $repeaters]
        }
        if {![string match BUF* $master_name]} {
            error "scan input of [$inst getName] comes from $master_name [$driver_inst getName]"
        }
        lappend repeaters $driver_inst
        set head_net $net
        set net [[$driver_inst findITerm A] getNet]
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# buffers that drive one scan input alone
# the resizer removes them before the chains are stitched again. Destroyed in odb after the stitch, they crashed
# the repair_design below (signal 11 in repairDriver).
set scan_buffers {}
foreach inst $scan_flops {
    foreach repeater [lindex [scan_source $inst] 2] {
        set output [[$repeater findITerm Y] getNet]
        set input [[$repeater findITerm A] getNet]
        if {[$output getITermCount] == 2 && [$output getBTermCount] == 0 && [$input getBTermCount] == 0} {
            lappend scan_buffers [$repeater getName]
        }
    }
}
set scan_buffers [lsort -unique $scan_buffers]
set cell_count [llength [$block getInsts]]
if {[llength $scan_buffers] > 0} {
    remove_buffers {*}$scan_buffers
}
if {[llength [$block getInsts]] != $cell_count - [llength $scan_buffers]} {
    error "remove_buffers took [expr {$cell_count - [llength [$block getInsts]]}] cells, not the [llength $scan_buffers] scan buffers"
}
puts "removed [llength $scan_buffers] buffers that drove only scan inputs"

set successors [dict create]
set head_nets [dict create]
set scan_repeaters {}
foreach inst $scan_flops {
    lassign [scan_source $inst] source head_net repeaters
    if {[string match scan_in* $source]} {
        dict set head_nets $source $head_net
    }
    lappend scan_repeaters {*}$repeaters
    if {[dict exists $successors $source]} {
        error "[expr {[string match scan_in* $source] ? $source : [$source getName]}] drives two scan inputs"
    }
    dict set successors $source $inst
}

proc chain_end_allowed {inst clock outputs} {
    set sta_inst [get_cells [$inst getName]]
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
    if {[llength [find_timing_paths -from $sta_inst -to $outputs -path_delay max -group_path_count 1]] > 0} {
        return 0
    }
    return 1
}

proc link_summary {chains} {
    set links 0
    set shared 0
    set length 0
    foreach flops $chains {
        foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
            incr links
            if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
                incr shared
            }
            lassign [$from getLocation] from_x from_y
            lassign [$to getLocation] to_x to_y
            incr length [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
        }
    }
    return [list $links $shared [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# the old last flop of each chain reaches its scan_out, so only the other outputs tell an edge register
set functional_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend functional_outputs $port
    }
}

set placed_chains {}
set leaf_chains {}
set chain 0
while {[dict exists $successors "scan_in\[$chain\]"]} {
    set flops {}
    set inst [dict get $successors "scan_in\[$chain\]"]
    while {1} {
        lappend flops $inst
        if {![dict exists $successors $inst]} {
            break
        }
        set inst [dict get $successors $inst]
    }
    lappend placed_chains $flops
    set clock [get_full_name [lindex [get_property [get_pins -of_objects [get_cells [[lindex $flops 0] getName]] -filter "lib_pin_name == CLK"] clocks] 0]]

    # path position
    set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]]
    set half [expr {[llength $flops] / 2}]
    set path {}
    set index 0
    foreach entry $by_x {
        set inst [lindex $entry 1]
        set y [lindex [$inst getLocation] 1]
        set east [expr {$index >= $half}]
        lappend path [list $east [expr {$east ? $y : -$y}] $inst]
        incr index
    }
    set path [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $path]] {lindex $entry 2}]

    # leaf groups, in the order that the path meets them
    set groups [dict create]
    foreach inst $path {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set ordered [concat {*}[dict values $groups]]

    # a synchronizer's first stage or an edge register must not drive scan_out
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && ![chain_end_allowed [lindex $ordered $last] $clock $functional_outputs]} {
        incr last -1
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    lappend leaf_chains $ordered

    # stitch
    set previous [dict get $head_nets "scan_in\[$chain\]"]
    foreach inst $ordered {
        set scan_pin [$inst findITerm SI]
        if {[$scan_pin getNet] ne $previous} {
            $scan_pin disconnect
            $scan_pin connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out stays behind its buffers, and the first one that serves scan_out alone moves to the new last flop.
    # A buffer above it can also drive functional loads of the old last flop (a wire buffer of the placement
    # repair), and moving that one would hand those loads the new flop's output
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail_pin NULL
    set private 1
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        if {$private} {
            set tail_pin [[$driver getInst] findITerm A]
            set tail_net [$tail_pin getNet]
            if {[$tail_net getITermCount] > 2 || [$tail_net getBTermCount] > 0} {
                set private 0
            }
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$tail_pin eq "NULL" || $driver eq "NULL" || [$driver getInst] ne [lindex $flops end]} {
        error "scan_out\[$chain\] is not driven through buffers from the last flop of its chain"
    }
    if {$tail_net ne $previous} {
        $tail_pin disconnect
        $tail_pin connect $previous
    }
    puts "chain $chain: [llength $ordered] flops on [dict size $groups] leaf nets of $clock, to [[lindex $ordered end] getName]"
    incr chain
}
if {[llength [concat {*}$leaf_chains]] != [dict size $successors]} {
    error "[llength [concat {*}$leaf_chains]] flops on $chain chains, but [dict size $successors] scan flops"
}

# every buffer left on a scan path keeps a load of its own
foreach inst [lsort -unique $scan_repeaters] {
    if {[[[$inst findITerm Y] getNet] getITermCount] < 2} {
        error "[$inst getName] drives nothing once the chains are stitched again"
    }
}

lassign [link_summary $placed_chains] links shared length
puts [format "scan links as placed: %d, %d on one leaf net, %.0f um" $links $shared $length]
lassign [link_summary $leaf_chains] links shared length
puts [format "scan links by leaf: %d, %d on one leaf net, %.0f um" $links $shared $length]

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

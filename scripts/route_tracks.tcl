set database [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$::env(OUT_DIR)/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# regions
# the bank row runs from the bank macros' south edge to the core's north edge, the spine is the 40 um band
# below it that the plan gives the shared buses, and the south region is the rest
set spine_height [expr {round(40.0 * $dbu)}]
set bank_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    }
}
if {$bank_bottom == [$core yMax]} {
    error "no bank macro in the database"
}
set spine_bottom [expr {$bank_bottom - $spine_height}]
set regions [list \
    "bank row" $bank_bottom [$core yMax] \
    spine $spine_bottom $bank_bottom \
    south [$core yMin] $spine_bottom \
    all [$core yMin] [expr {[$core yMax] + 1}]]
set categories {straps macros signal clock}

# tracks of a layer inside the core, sorted
proc core_tracks {layer} {
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
        set low [$::core xMin]
        set high [$::core xMax]
    } else {
        set positions [$grid getGridY]
        set low [$::core yMin]
        set high [$::core yMax]
    }
    return [lsort -integer -unique [lmap position $positions {
        expr {$position >= $low && $position <= $high ? $position : [continue]}
    }]]
}

# blocked track length of one box, split by region
# a track counts as blocked along a box when a minimum-width wire on it would break the spacing to that box. The
# length along the track is extended by the same clearance at both ends only where extend is set, since the
# segments of a routed net meet end to end.
proc block_box {category layer xmin ymin xmax ymax clearance extend} {
    set tracks $::tracks([$layer getName])
    if {[$layer getDirection] eq "VERTICAL"} {
        set low $xmin
        set high $xmax
        set start [expr {max($ymin - $extend, [$::core yMin])}]
        set end [expr {min($ymax + $extend, [$::core yMax])}]
    } else {
        set low $ymin
        set high $ymax
        set start [expr {max($xmin - $extend, [$::core xMin])}]
        set end [expr {min($xmax + $extend, [$::core xMax])}]
    }
    if {$end <= $start} {
        return
    }
    set first [lsearch -integer -bisect $tracks [expr {$low - $clearance}]]
    if {$first < 0 || [lindex $tracks $first] <= $low - $clearance} {
        incr first
    }
    set last [lsearch -integer -bisect $tracks [expr {$high + $clearance - 1}]]
    if {$last < $first} {
        return
    }
    set name [$layer getName]
    foreach {region bottom top} $::regions {
        if {[$layer getDirection] eq "VERTICAL"} {
            set length [expr {min($end, $top) - max($start, $bottom)}]
            if {$length > 0} {
                dict incr ::blocked "$name,$region,$category" [expr {($last - $first + 1) * $length}]
            }
        } else {
            set inside [expr {min($last, [lsearch -integer -bisect $tracks [expr {$top - 1}]]) - max($first, [lsearch -integer -bisect $tracks [expr {$bottom - 1}]] + 1) + 1}]
            if {$inside > 0} {
                dict incr ::blocked "$name,$region,$category" [expr {$inside * ($end - $start)}]
            }
        }
    }
}

set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend layers $layer
    set tracks($name) [core_tracks $layer]
}
set blocked [dict create]

# supply straps and rails
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN}} {
                continue
            }
            set layer [$box getTechLayer]
            if {![info exists tracks([$layer getName])]} {
                continue
            }
            set clearance [expr {[$layer getSpacing [expr {min([$box getDX], [$box getDY])}] \
                [expr {max([$box getDX], [$box getDY])}]] + [$layer getWidth] / 2}]
            block_box straps $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clearance $clearance
        }
    }
}

# macros
# every macro of this block obstructs its whole outline on each layer that its abstract names
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set names {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [info exists tracks([$layer getName])] && [$layer getName] ni $names} {
            lappend names [$layer getName]
            set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
            block_box macros $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clearance $clearance
        }
    }
}

# routed signal and clock nets
# segments follow the decoder's points along each path. Vias and patches are left out, and a wrong-way segment counts
# across every track that it blocks.
set clock_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set category [expr {$type eq "CLOCK" ? "clock" : "signal"}]
    if {$type eq "CLOCK"} {
        incr clock_nets
    }
    $decoder begin [$net getWire]
    set layer ""
    set previous ""
    set width 0
    set spacing 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set previous ""
            set width [$layer getWidth]
            set spacing [$layer getSpacing]
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
            set width [$rule getWidth]
            set spacing [$rule getSpacing]
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set spacing [$layer getSpacing]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [lrange [$decoder getPoint_ext] 0 1]}]
            if {$previous ne "" && [info exists tracks([$layer getName])]} {
                lassign $previous x0 y0
                lassign $point x1 y1
                set half [expr {$width / 2}]
                set clearance [expr {$spacing + [$layer getWidth] / 2}]
                block_box $category $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                    [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] $clearance 0
            }
            set previous $point
        }
    }
}
if {$clock_nets == 0} {
    error "no net is typed as a clock, so clock wires cannot be told from signal wires"
}

# report
set source "generated by scripts/route_tracks.tcl from [file tail $database]"
if {[info exists ::env(RUN_NAME)]} {
    append source ", run $::env(RUN_NAME)"
}
puts $source
puts "percent of each region's track length that straps, macro obstructions, signal wires and clock wires block"
puts [format "%-6s %-9s %7s %10s %8s %8s %8s %8s %8s" layer region tracks "length mm" straps macros signal clock free]
foreach layer $layers {
    set name [$layer getName]
    foreach {region bottom top} $regions {
        if {[$layer getDirection] eq "VERTICAL"} {
            set count [llength $tracks($name)]
            set length [expr {double($top - $bottom)}]
        } else {
            set count [llength [lmap position $tracks($name) {
                expr {$position >= $bottom && $position < $top ? $position : [continue]}
            }]]
            set length [expr {double([$core xMax] - [$core xMin])}]
        }
        set available [expr {$count * $length}]
        set line [format "%-6s %-9s %7d %10.2f" $name $region $count [expr {$available / $dbu / 1000.0}]]
        set used 0.0
        foreach category $categories {
            set value [expr {[dict exists $blocked "$name,$region,$category"] ? [dict get $blocked "$name,$region,$category"] : 0}]
            set used [expr {$used + $value}]
            append line [format " %7.1f%%" [expr {100.0 * $value / $available}]]
        }
        append line [format " %7.1f%%" [expr {max(0.0, 100.0 - 100.0 * $used / $available)}]]
        puts $line
    }
}
puts "regions (um from the core's south edge):[join [lmap {region bottom top} [lrange $regions 0 end-3] {
    format " %s %.2f to %.2f" $region [expr {double($bottom - [$core yMin]) / $dbu}] [expr {double($top - [$core yMin]) / $dbu}]
}] ,]"
puts "$clock_nets clock nets. A track is blocked where a minimum-width wire on it would break the spacing to a shape."
puts "The categories are summed without merging their overlaps, and vias are left out."

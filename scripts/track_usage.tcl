if {[info exists ::env(PDN_DB)]} {
    read_db $::env(PDN_DB)
} else {
    read_db $::env(OUT_DIR)/3_pdn.odb
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set limit 30.0

# supply wires per layer
set shapes [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN}} {
                continue
            }
            dict lappend shapes [[$box getTechLayer] getName] $box
        }
    }
}

# blocked track length
# a track counts as blocked along a wire when a minimum-width wire on it would break the spacing to that wire
set failed 0
puts [format "%-6s %8s %14s %8s" layer tracks "blocked (um)" usage]
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set name [$layer getName]
    if {![dict exists $shapes $name]} {
        continue
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set positions [$grid getGridX]
        set core_low [$core xMin]
        set core_high [$core xMax]
        set core_length [expr {[$core yMax] - [$core yMin]}]
    } else {
        set positions [$grid getGridY]
        set core_low [$core yMin]
        set core_high [$core yMax]
        set core_length [expr {[$core xMax] - [$core xMin]}]
    }
    set tracks [lsort -integer -unique [lmap position $positions {
        expr {$position >= $core_low && $position <= $core_high ? $position : [continue]}
    }]]
    set half_wire [expr {[$layer getWidth] / 2}]
    set blocked 0
    foreach box [dict get $shapes $name] {
        set clearance [expr {[$layer getSpacing [expr {min([$box getDX], [$box getDY])}] [expr {max([$box getDX], [$box getDY])}]] + $half_wire}]
        if {$vertical} {
            set low [$box xMin]
            set high [$box xMax]
            set length [expr {min([$box yMax] + $clearance, [$core yMax]) - max([$box yMin] - $clearance, [$core yMin])}]
        } else {
            set low [$box yMin]
            set high [$box yMax]
            set length [expr {min([$box xMax] + $clearance, [$core xMax]) - max([$box xMin] - $clearance, [$core xMin])}]
        }
        if {$length <= 0} {
            continue
        }
        set first [lsearch -integer -bisect $tracks [expr {$low - $clearance}]]
        if {$first < 0 || [lindex $tracks $first] <= $low - $clearance} {
            incr first
        }
        set last [lsearch -integer -bisect $tracks [expr {$high + $clearance - 1}]]
        if {$last >= $first} {
            incr blocked [expr {($last - $first + 1) * $length}]
        }
    }
    set usage [expr {100.0 * $blocked / ([llength $tracks] * double($core_length))}]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "%-6s %8d %14.1f %7.1f%%" $name [llength $tracks] [expr {double($blocked) / $dbu}] $usage]
    if {$usage > $limit} {
        set failed 1
    }
}

if {$failed} {
    puts "FAIL: supply wires take more than $limit % of a layer's tracks"
    exit 1
}
puts "PASS: supply wires take at most $limit % of every layer's tracks"

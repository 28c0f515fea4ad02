set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set out_dir $::env(OUT_DIR)
set view_dir $out_dir/views
file mkdir $view_dir
set input_db $out_dir/6_final.odb
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/reports.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# netlist
write_verilog $view_dir/pce.v

# supply pins at the bump sites
# each pin is the part of an M7 strap under a bump pad, 10 um long as in the bump model, centred on the middle one of
# the three feed points that the drop analysis puts on the strap
set pad_side 10.0
set sources_file $repo_dir/signoff/pce.sources.toml
set channel [open $sources_file]
set points [dict create]
set net_name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net_name]} {
        continue
    }
    if {[regexp {^\s*\["M7",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> x y]} {
        dict lappend points $net_name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
}
close $channel
foreach net_name {VDD VSS} {
    if {![dict exists $points $net_name]} {
        error "$sources_file has no feed points on $net_name"
    }
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps $box
            }
        }
    }

    # feed points grouped by strap and bump
    set sites [dict create]
    foreach point [lsort -index 1 -integer [dict get $points $net_name]] {
        lassign $point x y
        if {![info exists first($x)] || $y - $first($x) > round($pad_side * $dbu)} {
            set first($x) $y
        }
        dict lappend sites [list $x $first($x)] $y
    }
    array unset first

    set bterm [$block findBTerm $net_name]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    dict for {site ys} $sites {
        set x [lindex $site 0]
        set centre [lindex $ys [expr {[llength $ys] / 2}]]
        set found 0
        foreach box $straps {
            if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $centre && [$box yMax] >= $centre} {
                set bottom [expr {max([$box yMin], $centre - round($pad_side / 2.0 * $dbu))}]
                set top [expr {min([$box yMax], $centre + round($pad_side / 2.0 * $dbu))}]
                odb::dbBox_create $pin $m7 [$box xMin] $bottom [$box xMax] $top
                set found 1
                break
            }
        }
        if {!$found} {
            error [format "no %s strap on M7 under the feed point at (%.3f, %.3f)" $net_name \
                [expr {double($x) / $dbu}] [expr {double($centre) / $dbu}]]
        }
    }
    $pin setPlacementStatus FIRM
    puts "$net_name: [dict size $sites] supply pins at the bump sites"
}

# abstract
write_abstract_lef -bloat_occupied_layers $view_dir/pce.lef

# mode constraints
# each mode gets a session of its own, with the port budgets resolved against the final clock arrivals
foreach mode {func shift} {
    run_session [list \
        "set input_db $input_db" \
        "source $flow_dir/lib/corners.tcl" \
        "set_thread_count [thread_count]" \
        "source $flow_dir/lib/reports.tcl" \
        "read_parasitics $out_dir/6_final.spef" \
        "set ::clock_tree_built 1" \
        "read_sdc $repo_dir/constraints/pce_$mode.sdc" \
        "write_sdc -no_timestamp $view_dir/pce_$mode.sdc"]
}

# layout
# the final gds was streamed and checked for layers above M7 in the finish stage
file delete $view_dir/pce.gds
exec cp --dereference $out_dir/6_final.gds $view_dir/pce.gds

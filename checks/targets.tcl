#!/bin/sh
# the shell runs the lines up to exec, and openroad the rest \
unset CHECK_DB CHECK_GDS CHECK_FLOORPLAN_DB CHECK_SDC CHECK_PENDING; for argument; do case $argument in --pending) export CHECK_PENDING=1 ;; --sdc=*) export CHECK_SDC=$(realpath -m -s "${argument#--sdc=}") ;; *) if [ -z "$CHECK_DB" ]; then export CHECK_DB=$(realpath -m -s "$argument"); elif [ -z "$CHECK_GDS" ]; then export CHECK_GDS=$(realpath -m -s "$argument"); else export CHECK_FLOORPLAN_DB=$(realpath -m -s "$argument"); fi ;; esac; done; \
exec openroad -exit -no_init -no_splash "$0"

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source checks/common.tcl
set check_name targets
set check_key [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "pce"}]-own-targets

set db_path [expr {[info exists ::env(CHECK_DB)] ? [repo_path $::env(CHECK_DB)] : "build/pce/6_final.odb"}]
set gds_path [expr {[info exists ::env(CHECK_GDS)] ? [repo_path $::env(CHECK_GDS)] : "build/pce/6_final.gds"}]
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? [repo_path $::env(CHECK_FLOORPLAN_DB)] : \
    [file join [file dirname $db_path] 2_floorplan.odb]}]
set work $work_root/targets
file mkdir $work

set db [load_design $db_path]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization at floorplan
set planned_utilization 47.0
set utilization_tolerance 1.0
if {$floorplan_path eq $db_path} {
    set floorplan_block $block
} elseif {[file extension $floorplan_path] eq ".odb" && [file exists $floorplan_path]} {
    set floorplan_block [[[open_database $floorplan_path] getChip] getBlock]
} else {
    set floorplan_block ""
    miss "floorplan database $floorplan_path missing"
}
if {$floorplan_block ne ""} {
    set floorplan_utilization [utilization $floorplan_block]
    puts [format "utilization at floorplan %.1f %%, planned %.0f %%" $floorplan_utilization $planned_utilization]
    if {abs($floorplan_utilization - $planned_utilization) > $utilization_tolerance} {
        miss [format "floorplan utilization %.1f %% against %.0f %%" $floorplan_utilization $planned_utilization]
    }
}

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "outline %.3f x %.3f um, ratio %.4f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio]
if {abs($ratio / (4.0 / 3.0) - 1.0) > 0.005} {
    miss [format "outline ratio %.4f, not 4:3" $ratio]
}

# threshold voltage mix
set slvt_limit 35.0
set flavors [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_tap $master] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cell_count
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
        set flavor other
    }
    dict incr flavors $flavor
}
if {$cell_count == 0} {
    miss "no standard cells in $db_path"
} else {
    set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
    set slvt_share [expr {100.0 * $slvt / $cell_count}]
    puts [format "cells %d, SLVT %d (%.1f %%), by flavor %s" $cell_count $slvt $slvt_share $flavors]
    if {$slvt_share > $slvt_limit} {
        miss [format "SLVT %.1f %% of cells, above %.0f %%" $slvt_share $slvt_limit]
    }
}

# grid strap track usage
# a track is taken along a strap wherever a minimum-width wire on it would break the spacing to the strap
set strap_limit 30.0
set straps [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend straps [[$box getTechLayer] getName] $box
            }
        }
    }
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[$db getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        miss "no track grid on $layer_name"
        continue
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set positions [$grid getGridX]
        lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] across_low across_high along_low along_high
    } else {
        set positions [$grid getGridY]
        lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] across_low across_high along_low along_high
    }
    set tracks [lsort -integer -unique [lmap position $positions {
        expr {$position >= $across_low && $position <= $across_high ? $position : [continue]}
    }]]
    set half_wire [expr {[$layer getWidth] / 2}]
    set taken [dict create]
    set boxes [expr {[dict exists $straps $layer_name] ? [dict get $straps $layer_name] : {}}]
    foreach box $boxes {
        set clearance [expr {[$layer getSpacing [expr {min([$box getDX], [$box getDY])}] \
            [expr {max([$box getDX], [$box getDY])}]] + $half_wire}]
        if {$vertical} {
            lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high start end
        } else {
            lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high start end
        }
        set start [expr {max($start - $clearance, $along_low)}]
        set end [expr {min($end + $clearance, $along_high)}]
        if {$end <= $start} {
            continue
        }
        set first [expr {[lsearch -integer -bisect $tracks [expr {$low - $clearance}]] + 1}]
        set last [lsearch -integer -bisect $tracks [expr {$high + $clearance - 1}]]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend taken [lindex $tracks $index] [list $start $end]
        }
    }
    set taken_length 0
    dict for {track spans} $taken {
        set reach -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            if {$end <= $reach} {
                continue
            }
            set taken_length [expr {$taken_length + $end - max($start, $reach)}]
            set reach $end
        }
    }
    set usage [expr {100.0 * $taken_length / ([llength $tracks] * double($along_high - $along_low))}]
    puts [format "straps %-3s %5d boxes, %5d tracks, %5.1f %% of track length" $layer_name [llength $boxes] [llength $tracks] $usage]
    if {$usage > $strap_limit} {
        miss [format "grid straps take %.1f %% of %s tracks" $usage $layer_name]
    }
}

# geometry above M7
set layermap $::env(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {![file exists $gds_path]} {
    miss "GDS $gds_path missing"
} elseif {[catch {exec $python checks/gds_layers.py $gds_path [kit_dir] $layermap 2>@1} output options]} {
    puts [regsub {\nchild process exited abnormally$} $output ""]
    if {[lindex [dict get $options -errorcode] end] == 3 && [regexp {(\d+) shapes above M7} $output -> above]} {
        miss "$above GDS shapes above M7"
    } else {
        miss "cannot read layers of $gds_path"
    }
} else {
    puts $output
}

# clock trees
set skew_limit_pct 5.0
set insertion_limit_pct 30.0
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set timing_setup {
    foreach flavor {LVT SLVT RVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
        read_liberty $lib_dir/$macro.lib
    }
    read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/pce_func.sdc"}]
    # the tree is measured without the OCV derates, which would add a spread that no placement can remove
    unset_timing_derate
    set spef [file rootname $db_path].spef
    if {[file exists $spef]} {
        read_spef $spef
        puts "parasitics from $spef"
    } else {
        source [kit_dir]/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics estimated from placement"
    }
    set_propagated_clock [all_clocks]
}
if {[catch $timing_setup message]} {
    miss "cannot time the clock trees: [lindex [split $message \n] 0]"
    finish
}

# insertion and skew per clock
# skew is taken over every sink of the clock (latest less earliest arrival), because the feed-through clock has
# no register-to-register path and a path skew would miss it
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set period [get_property $clock period]
    report_clock_latency -clock $name > $work/latency_$name.txt
    set insertion ""
    set skew ""
    set unparsed {}
    foreach line [split [read_file $work/latency_$name.txt] "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high]} {
            set insertion [expr {$insertion eq "" ? $high : max($insertion, $high)}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+skew\s*$} $line -> value]} {
            set skew [expr {$skew eq "" ? $value : max($skew, $value)}]
        } elseif {![regexp {^\s*$|^Clock |^(rise|fall) -> (rise|fall)$|^\s+min\s+max$|^-+$|(source|network|internal clock) latency} \
                $line]} {
            lappend unparsed $line
        }
    }
    if {[llength $unparsed] > 0} {
        miss "unparsed line in the latency report of $name: '[string trim [lindex $unparsed 0]]'"
        continue
    }
    if {$insertion eq "" || $skew eq ""} {
        miss "no latency or skew for $name in its latency report"
        continue
    }
    puts [format "clock %-8s period %6.0f ps, insertion %6.1f ps (%.1f %%), skew %6.1f ps (%.1f %%)" $name $period \
        $insertion [expr {100.0 * $insertion / $period}] $skew [expr {100.0 * $skew / $period}]]
    if {100.0 * $insertion / $period > $insertion_limit_pct} {
        miss [format "%s insertion delay %.0f ps, above %.0f %% of %.0f ps" $name $insertion $insertion_limit_pct $period]
    }
    if {100.0 * $skew / $period > $skew_limit_pct} {
        miss [format "%s skew %.0f ps, above %.0f %% of %.0f ps" $name $skew $skew_limit_pct $period]
    }
}

finish

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl

# outline
# the margins keep the core's 4:3 ratio, so the die has it too
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite asap7sc7p5t]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
if {[info exists frozen_core]} {
    lassign $frozen_core core_rows core_sites
} else {
    set core_area [expr {$synth_area / $utilization}]
    set core_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
    set core_sites [expr {round($core_rows * $row_height * $aspect_ratio / $site_width)}]
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set margin_x [expr {40 * $site_width}]
set margin_y [expr {6 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set core_centre [expr {$die_width / 2.0}]

# tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
set_routing_layers -signal M2-M7 -clock M4-M7

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# bank row
# each bank is a pair of macros named under one bank instance, pins facing its channel, and banks run west to east by index
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_macro_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_macro_height [expr {double([$bank_master getHeight]) / $dbu}]
set banks [dict create]
foreach name [macros_of $block fakeram_256x128] {
    set bank [join [lrange [split $name .] 0 end-2] .]
    if {![regexp {\[(\d+)\\?\]} $bank -> index]} {
        error "bank macro $name has no bank index in its hierarchy"
    }
    dict lappend banks $index $name
}
set bank_count [dict size $banks]
# pitches round up to whole sites, so neighbouring macros never overlap after snapping
set right_offset [expr {ceil(($bank_macro_width + $channel) / $site_width) * $site_width}]
set bank_width [expr {ceil(($right_offset + $bank_macro_width) / $site_width) * $site_width}]
set row_width [expr {$bank_count * $bank_width}]
puts "bank row: $bank_count banks, [format %.2f $row_width] um of [format %.2f $core_width] um core width"
if {$row_width + 2 * $halo > $core_width} {
    error "the bank row ([format %.2f $row_width] um) does not fit the core width ([format %.2f $core_width] um)"
}
set row_left [snap [expr {$core_centre - $row_width / 2.0}] $site_width]
set bank_y [expr {$core_bottom + floor(($core_height - $bank_macro_height) / $row_height) * $row_height}]
foreach index [lsort -integer [dict keys $banks]] {
    set pair [dict get $banks $index]
    if {[llength $pair] != 2} {
        error "bank $index has [llength $pair] macros"
    }
    set left_x [expr {$row_left + $index * $bank_width}]
    set right_x [expr {$left_x + $right_offset}]
    place_macro -macro_name [lindex $pair 0] -location [list $left_x $bank_y] -orientation MY
    place_macro -macro_name [lindex $pair 1] -location [list $right_x $bank_y] -orientation R0
}

# feed-through pins
# ft_in and ft_out bits share x positions four M5 tracks apart, so the register stage sits on a straight vertical run
set ft_bits [llength [get_ports ft_in_data*]]
set ft_span [expr {($ft_bits - 1) * $ft_pitch}]
set ft_left [expr {0.012 + round(($core_centre - $ft_span / 2.0 - 0.012) / 0.048) * 0.048}]
set ft_right [expr {$ft_left + $ft_span}]
for {set bit 0} {$bit < $ft_bits} {incr bit} {
    set x [expr {$ft_left + $bit * $ft_pitch}]
    place_pin -pin_name "ft_in_data\[$bit\]" -layer M5 -location [list $x $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
    place_pin -pin_name "ft_out_data\[$bit\]" -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
}

# staging buffers
# both stand in the south corners, flush with the edge, spill to the west and refill to the east, with their pins
# facing the feed-through column. The AXI pins then sit between each macro and the column, where their nets reach
# the cells without a jog along the strip under a macro.
set staging_master [[ord::get_db] findMaster fakeram7_64x256]
set staging_width [expr {double([$staging_master getWidth]) / $dbu}]
set staging_height [expr {double([$staging_master getHeight]) / $dbu}]
set spill [lsearch -all -inline [macros_of $block fakeram7_64x256] *spill*]
set refill [lsearch -all -inline [macros_of $block fakeram7_64x256] *refill*]
if {[llength $spill] != 1 || [llength $refill] != 1} {
    error "expected one spill and one refill staging macro, found '$spill' and '$refill'"
}
set spill_x [snap [expr {$core_left + $halo}] $site_width]
set refill_x [snap [expr {$core_right - $halo - $staging_width}] $site_width]
set spill_right [expr {$spill_x + $staging_width}]
place_macro -macro_name [lindex $spill 0] -location [list $spill_x $core_bottom] -orientation MY
place_macro -macro_name [lindex $refill 0] -location [list $refill_x $core_bottom] -orientation R0

# directory
set directory [macros_of $block fakeram_32x46]
if {[llength $directory] != 1} {
    error "expected one directory macro, found '$directory'"
}
set directory_master [[ord::get_db] findMaster fakeram_32x46]
set directory_width [expr {double([$directory_master getWidth]) / $dbu}]
set directory_x [snap [expr {$spill_right + $directory_offset}] $site_width]
set directory_y [expr {$core_bottom + round(20.0 / $row_height) * $row_height}]
place_macro -macro_name [lindex $directory 0] -location [list $directory_x $directory_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows and taps
# taps 25 um apart keep every cell within the 30 um tap rule, and the row ends beside each macro get one too
tapcell -distance $tap_distance -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# interface pins
set west_top [expr {$bank_y - $halo}]
set side_bottom [expr {$core_bottom + $staging_height + $halo}]
set_io_pin_constraint -region "left:$side_bottom-$west_top" -pin_names [get_ports ing_*]
set_io_pin_constraint -region "right:$side_bottom-$west_top" -pin_names [get_ports drn_*]
set_io_pin_constraint -region "bottom:[expr {$spill_right + $staging_gap}]-[expr {$ft_left - 1.0}]" \
    -pin_names [get_ports {axi_aw* axi_w* axi_b*}]
set_io_pin_constraint -region "bottom:[expr {$ft_right + 1.0}]-[expr {$refill_x - $staging_gap}]" -pin_names [get_ports {axi_ar* axi_r*}]
set_io_pin_constraint -region "top:[expr {$ft_right + 1.0}]-[expr {$die_width - $margin_x}]" -pin_names [get_ports {ring_*}]
set_io_pin_constraint -region "top:$margin_x-[expr {$ft_left - 1.0}]" \
    -pin_names [get_ports {scan_* test_mode clk rst_n link_rst_n ft_clk ft_rst_n}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# report
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
set channel_report [open $report_dir/floorplan.txt w]
puts $channel_report [format "synthesized area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f %%" \
    $synth_area $core_width $core_height $die_width $die_height $utilization]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel_report [format "%-45s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
close $channel_report
puts [exec cat $report_dir/floorplan.txt]

write_db $out_dir/2_floorplan.odb

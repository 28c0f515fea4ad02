set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/reports.tcl
set out_dir $::env(OUT_DIR)

# timing of the ECO's routed block in a session of its own
# in the session that edits and routes, the resizer keeps estimating the parasitics of nets that change after the
# global route, so its slack after reading the new spef was not the extracted one
set spef $out_dir/8_eco.spef
write_extracted_spef $out_dir/8_eco_route.odb $spef

set input_db $out_dir/8_eco_route.odb
source $flow_dir/lib/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source $flow_dir/lib/eco.tcl
read_timing $spef
set port_registers [port_registers]

set figures_rerouted [eco_figures]
lassign [swap_rounds] swaps_setup swaps_hold
set figures_eco [eco_figures]

# reports
timing_summary 8_eco
set lines [list \
    "cells to SLVT $swaps_setup" \
    "cells to a slower flavor for hold $swaps_hold" \
    "" \
    [format "%-30s %10s %10s" "" rerouted eco]]
foreach label {"setup wns SS ps" "setup tns SS ps" "hold wns FF ps" "hold wns SS ps" "slew violations" \
                   "capacitance violations" "port register dev SS ps" "port register dev FF ps" \
                   "clock pin slew SS ps"} \
    rerouted $figures_rerouted eco $figures_eco {
    lappend lines [format "%-30s %10s %10s" $label $rerouted $eco]
}
set edits [open $report_dir/8_eco_edits.txt]
write_report $report_dir/8_eco.txt [concat [split [string trimright [read $edits]] \n] [list "" "after the reroute, in a session of its own"] $lines]
close $edits

write_db $out_dir/8_eco.odb

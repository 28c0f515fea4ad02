set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# runs repeat exactly only at a fixed thread count. Detailed routing is most of the flow's time and runs alone,
# so it takes 14 of the machine's 15 cores
set_thread_count 14

read_db $out_dir/6_grt.odb

# detailed route
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route \
    -output_drc $report_dir/7_route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
set violations [drt::detailed_route_num_drvs]

# filler
# plain filler only, since a decap placed after routing can land its M1 too close to a routed wire. Each flavor
# needs its own, because the filler next to a cell must carry the same implant
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement -verbose

set report [open $report_dir/7_route.txt w]
puts $report "router violations $violations"
close $report
puts "router violations $violations"

write_db $out_dir/7_route.odb

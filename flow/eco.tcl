set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/reports.tcl
set out_dir $::env(OUT_DIR)

# parasitics of the routed block
set spef $out_dir/7_route.spef
write_extracted_spef $out_dir/7_route.odb $spef

set input_db $out_dir/7_route.odb
source $flow_dir/lib/corners.tcl
set block [ord::get_db_block]

# timing with the extracted parasitics
# the sdc's port loads are timed wrongly until the spef is read again after it
read_parasitics $spef
set ::clock_tree_built 1
read_constraints
read_parasitics $spef

# repair
# no repair is made on the routed block yet. Buffering inside an incremental global route stopped with GRT-0703, and
# repair_timing with the vt_swap sequence alone crashed, so the stage writes the routed block with its timing as it is.

# reports
timing_summary 8_eco
write_report $report_dir/8_eco.txt [list "repairs 0"]

write_db $out_dir/8_eco.odb

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set view_dir $out_dir/views
file mkdir $view_dir

# one corner a session
# with several corners loaded, a fast view takes the slow clock to output and hides hold misses at the top
set corner $::env(CORNER)
set corners [list $corner]
set input_db $out_dir/6_final.odb
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/reports.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# parasitics
# the kit has one set of extraction rules, so every corner's spef is the one extraction of the final database
read_parasitics $out_dir/6_final.spef
file delete $view_dir/pce_$corner.spef
exec cp --dereference $out_dir/6_final.spef $view_dir/pce_$corner.spef

# timing model
# the model's sdc has no port drivers, because write_timing_model would count a clock port's driver into every arc.
# scan_en is freed as in the flow, so the model also carries the scan paths.
set ::clock_tree_built 1
read_sdc $view_dir/pce_model.sdc
unset_case_analysis [get_ports scan_en]
# the sdc's port loads are timed wrongly until the spef is read again after it
read_parasitics $out_dir/6_final.spef
write_timing_model -library_name pce_$corner $view_dir/pce_$corner.lib

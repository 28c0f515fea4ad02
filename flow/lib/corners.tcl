set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set kit_dir $::env(KIT_DIR)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# runs repeat exactly only at a fixed thread count
set_thread_count 8
suppress_message STA 1212
suppress_message STA 1140

# slow corner for setup and hold, fast corner for hold
# the srams have one typical view, so the same file serves both corners under the derate that the sdc gives them
if {![info exists corners]} {
    set corners {SS FF}
}
define_corners {*}$corners
foreach corner $corners {
    foreach flavor {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

read_db $input_db

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDFL* */ICG* */DFFHQx4* */DFFL* */DFFASRHQN* */DHL* */DLL* */*_ASAP7_75t_R}]
# the lvt delay cells fix a hold miss with about a third of the buffers that BUFx2 takes
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

source $kit_dir/setRC.tcl
# the platform's clock estimate (51 ohm/um) is nearly three times the M5 that the trunks are routed on
set_wire_rc -clock -layer M5

# the flow times the scan paths in the functional session, so scan_en is freed after each read and the shift
# paths get their hold repair at functional skew
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
}

# drive repair with test_mode free
# a net held by case analysis carries no slew, so the test_mode net and the reset bypass nets that it selects were
# never buffered (run 007). It is freed for the drive repair only, because with it free the reset ports reach every
# register through the bypass within one core period, a path that exists only in shift mode.
proc repair_drive {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}

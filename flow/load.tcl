source [file dirname [file normalize [info script]]]/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set kit_dir $::env(KIT_DIR)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# runs repeat exactly only at a fixed thread count
set_thread_count 8
suppress_message STA 1212

# physical views
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $kit_dir/asap7_tech_7m.lef
    foreach flavor {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
        read_lef $platform/lef/$macro.lef
    }
}

# slow corner
foreach flavor {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
# rvt serves the clock gate cell and the port driver only
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}

if {![info exists input_db]} {
    read_verilog $out_dir/1_synth.v
    link_design pce
}
read_sdc $::env(SDC_FILE)

set_dont_use [get_lib_cells $resize_dont_use]
source $kit_dir/setRC.tcl
if {[info exists input_db]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

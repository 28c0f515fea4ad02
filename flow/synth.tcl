yosys -import
source [file dirname [file normalize [info script]]]/settings.tcl

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(OUT_DIR)
set num_banks $::env(NUM_BANKS)
file mkdir $out_dir/reports

# slow corner views
set lvt_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set rvt_seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram7_64x256.lib \
    $lib_dir/fakeram_32x46.lib]

# the rtl instantiates the rvt clock gate and the srams by name
foreach lib [concat $lvt_libs [list $rvt_seq_lib] $macro_libs] {
    read_liberty -lib $lib
}

read_slang -D SYNTHESIS --top pce -G NUM_BANKS=$num_banks {*}$::env(RTL_FILES)
hierarchy -check -top pce

# unpacked arrays become registers at once, one wire a word, before the coarse memory passes can merge words into
# wider ones: each flop then carries the name of its word and bit as the RTL writes it (name[word][bit]), which the
# comparison of the final netlist with the RTL needs to pair registers
yosys proc
memory_collect
memory_map
opt_clean

# coarse, then flat fine-grained
synth -top pce -run :fine
flatten
synth -top pce -flatten -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# cells take the name of the register they drive
yosys rename -wire -suffix _reg

# flops
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# logic, mapped for delay at the core period
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $lvt_libs {
    lappend liberty_args -liberty $lib
}
abc -D $core_period -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports
set stat_args {}
foreach lib [concat $lvt_libs [list $rvt_seq_lib] $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_check.txt check -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

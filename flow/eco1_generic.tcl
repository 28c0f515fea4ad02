# generic netlist of an RTL, before technology mapping, in which a change stays where the RTL makes it
# the steps up to the register names are those of flow/synth.tcl
yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/fakeram_256x128.lib \
                 $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_32x46.lib] {
    read_liberty -lib $lib
}
read_slang -D SYNTHESIS --top pce -G NUM_BANKS=$::env(NUM_BANKS) {*}$::env(RTL_FILES)
hierarchy -check -top pce
yosys proc
memory_collect
memory_map
opt_clean
synth -top pce -run :fine
flatten
synth -top pce -flatten -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge
yosys rename -wire -suffix _reg
splitnets
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $::env(GENERIC_NETLIST)

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source checks/common.tcl
set check_name scan_shift
set check_key pce-own-scan-shift

set input $::env(SCAN_INPUT)
set work $::env(SCAN_WORK)

# a netlist is linked against the cell views, a database brings its own
if {[file extension $input] eq ".v"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef [kit_dir]/asap7_tech_7m.lef
    foreach flavor {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $input
    link_design pce
} else {
    load_design $input
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v
}
set block [ord::get_db_block]

# chain table for the bench
set chains [trace_scan_chains $block]
set longest 0
set table [open $work/chain_table.vh w]
set listing [open $work/chains.txt w]
foreach chain $chains {
    lassign $chain scan_in scan_out flops inversions
    if {![regexp {\[(\d+)\]} $scan_in -> in_index]} {
        set in_index 0
    }
    if {[llength $flops] == 0 || ![regexp {\[(\d+)\]} $scan_out -> out_index]} {
        miss "$scan_in reaches no scan output through a chain"
        continue
    }
    set length [llength $flops]
    set longest [expr {max($longest, $length)}]
    puts $table "chain_length\[$in_index\] = $length;"
    puts $table "chain_output\[$in_index\] = $out_index;"
    puts $table "chain_invert\[$in_index\] = [expr {$inversions % 2}];"
    puts $listing "$scan_in $scan_out $length [expr {$inversions % 2}] [clock_root [lindex $flops 0]]"
}
close $table
close $listing

# port connections for the bench
# synthesis splits the buses, so a netlist may name each bit as an escaped port of its own
set netlist [expr {[file extension $input] eq ".v" ? $input : "$work/netlist.v"}]
set escaped [regexp {\\scan_in\[0\]\s} [read_file $netlist]]
set driven {clk clk ft_clk ft_clk ring_clk ring_clk scan_en scan_en test_mode test_mode}
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set base $name
    regexp {^(\w+)\[\d+\]$} $name -> base
    dict incr widths $base
    dict set directions $base [$bterm getIoType]
    if {$escaped} {
        dict set directions $name [$bterm getIoType]
    }
}
set connections {}
foreach port [lsort [dict keys $directions]] {
    if {$escaped && [string match {*\[*} $port]} {
        regexp {^(\w+)\[(\d+)\]$} $port -> base bit
        set width 1
        set reference "\\$port "
        set signal "$base\[$bit\]"
    } elseif {$escaped && [dict get $widths $port] > 1} {
        continue
    } else {
        set base $port
        set width [dict get $widths $port]
        set reference $port
        set signal $port
    }
    if {$base in {scan_in scan_out} || [dict exists $driven $base]} {
        lappend connections ".$reference\($signal\)"
    } elseif {[dict get $directions $port] eq "OUTPUT"} {
        lappend connections ".$reference\(\)"
    } elseif {[string match *rst_n $base]} {
        lappend connections ".$reference\({$width{1'b1}}\)"
    } else {
        lappend connections ".$reference\({$width{1'b0}}\)"
    }
}
set ports [open $work/dut_ports.vh w]
puts $ports [join $connections ",\n"]
close $ports

set count [open $work/chain_count.vh w]
puts $count "`define CHAINS [llength $chains]"
puts $count "`define LONGEST $longest"
close $count
puts "scan_chains: [llength $chains] chains, longest $longest flops"
if {[llength $chains] == 0} {
    miss "no scan_in ports"
}
if {[llength $::misses] > 0} {
    finish
}

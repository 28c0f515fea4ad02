set misses {}
set_thread_count 4

proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

# replace, add or drop one row of signoff/pending
proc pending_row {key text} {
    set rows {}
    if {[file exists signoff/pending]} {
        set channel [open signoff/pending r]
        foreach line [split [string trimright [read $channel] "\n"] "\n"] {
            if {$line ne "" && [lindex [split $line] 0] ne $key} {
                lappend rows $line
            }
        }
        close $channel
    }
    if {$text ne ""} {
        lappend rows "$key  $text"
    }
    set channel [open signoff/pending w]
    if {[llength $rows] > 0} {
        puts $channel [join $rows "\n"]
    }
    close $channel
}

proc finish {} {
    if {[llength $::misses] == 0} {
        puts "$::check_name: PASS"
        if {[info exists ::env(CHECK_PENDING)]} {
            pending_row $::check_key ""
        }
        exit 0
    }
    set text [join $::misses ", "]
    puts "$::check_name: FAIL [llength $::misses] misses"
    puts "$::check_key  $text"
    if {[info exists ::env(CHECK_PENDING)]} {
        pending_row $::check_key $text
    }
    exit 1
}

set work_root [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks"}]

# a path inside the checkout, as seen from its root
proc repo_path {path} {
    set root [pwd]/
    if {[string first $root $path] == 0} {
        return [string range $path [string length $root] end]
    }
    return $path
}

# the derived seven-layer kit, made here when the flow has not made it yet
proc kit_dir {} {
    foreach dir [list [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : ""}] build/kit $::work_root/kit] {
        if {$dir ne "" && [file exists $dir/asap7_tech_7m.lef]} {
            return $dir
        }
    }
    exec tclsh flow/kit.tcl $::work_root/kit
    return $::work_root/kit
}

proc load_design {path} {
    if {![file exists $path]} {
        miss "cannot run, $path missing"
        finish
    }
    if {[file extension $path] eq ".def"} {
        set platform $::env(FLOW_HOME)/platforms/asap7
        read_lef [kit_dir]/asap7_tech_7m.lef
        foreach flavor {L SL R} {
            read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
        }
        foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
            read_lef $platform/lef/$macro.lef
        }
        read_def $path
    } else {
        read_db $path
    }
    return [ord::get_db]
}

# a second database, kept apart from the one that the tools work on
proc open_database {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc is_tap {master} {
    return [expr {[string match *WELLTAP* [$master getType]] || [string match TAPCELL* [$master getName]] \
        || [string match *SPACER* [$master getType]]}]
}

# cells and macros over the core area, in percent
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_tap $master]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    if {$core_area <= 0} {
        return 0.0
    }
    return [expr {100.0 * $area / $core_area}]
}

# a plain numeric setting of the flow, or empty
proc flow_setting {name} {
    foreach file {flow/settings.tcl flow/floorplan.tcl} {
        if {![file exists $file]} {
            continue
        }
        set text [read_file $file]
        if {[regexp -line "^\\s*set\\s+$name\\s+(\[0-9.\]+)\\s*\$" $text -> value]} {
            return $value
        }
    }
    return ""
}

# the layer range that the flow's set_routing_layers gives, or empty
proc flow_routing_layers {kind} {
    set found {}
    foreach file [glob -nocomplain flow/*.tcl] {
        set text [read_file $file]
        foreach {match value} [regexp -all -inline -line "set_routing_layers\\s.*-$kind\\s+(\\S+)" $text] {
            lappend found $value
        }
    }
    return [join [lsort -unique $found] ,]
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_scan_flop {master} {
    return [regexp {^SDF} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^(INV|CKINV)} [$master getName]]
}

# scan inputs and the port reached from a net through buffers and inverters
proc scan_successors {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [string map {\\ {}} [$bterm getName]] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[is_repeater $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$inversions + [is_inverter $master]}]]
                    }
                }
            }
        }
    }
    return $found
}

# each chain as scan input, scan output, flops in shift order, and inversions along the way
proc trace_scan_chains {block} {
    set chains {}
    foreach bterm [$block getBTerms] {
        set name [string map {\\ {}} [$bterm getName]]
        if {![string match scan_in* $name]} {
            continue
        }
        set net [$bterm getNet]
        set flops {}
        set inversions 0
        set end ""
        while {$net ne "NULL" && [llength $flops] <= 100000} {
            set next [scan_successors $net]
            set flop_steps [lsearch -all -inline -index 0 $next flop]
            set port_steps [lsearch -all -inline -index 0 $next port]
            if {[llength $flop_steps] > 1} {
                set end "a branch after [llength $flops] flops"
                break
            }
            if {[llength $flop_steps] == 1} {
                lassign [lindex $flop_steps 0] kind inst steps
                lappend flops $inst
                # SDFH stores SI and drives QN, so every flop adds one inversion
                set inversions [expr {$inversions + $steps + 1}]
                set net [[$inst findITerm QN] getNet]
                continue
            }
            # an output edge register may end a chain, and then drives its own port as well as scan_out
            set scan_steps [lsearch -all -inline -glob -index 1 $port_steps {scan_out*}]
            if {[llength $scan_steps] > 1} {
                set end "a branch to [llength $scan_steps] scan outputs"
            } elseif {[llength $scan_steps] == 1} {
                lassign [lindex $scan_steps 0] kind end steps
                set inversions [expr {$inversions + $steps}]
            } elseif {[llength $port_steps] >= 1} {
                lassign [lindex $port_steps 0] kind end steps
                set inversions [expr {$inversions + $steps}]
            }
            break
        }
        lappend chains [list $name $end $flops $inversions]
    }
    return [lsort -dictionary -index 0 $chains]
}

# the clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 200} {incr step} {
        if {$net eq "NULL"} {
            return unconnected
        }
        if {[info exists ::clock_roots($net)]} {
            return $::clock_roots($net)
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set ::clock_roots($net) [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$driver_inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [[$driver_inst findITerm A] getNet]
        } else {
            return "[$master getName] output"
        }
    }
    return "no root within 200 stages"
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

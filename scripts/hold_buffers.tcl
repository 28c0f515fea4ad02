if {[info exists ::env(HOLD_DB)]} {
    if {![file exists $::env(HOLD_DB)]} {
        puts "hold_buffers: cannot run, $::env(HOLD_DB) missing"
        exit 1
    }
    read_db $::env(HOLD_DB)
    set source $::env(HOLD_DB)
} elseif {[ord::get_db_block] ne "NULL"} {
    set source "database opened by -db"
} else {
    puts "hold_buffers: cannot run, no database (set HOLD_DB or open one with -db)"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "hold_buffers: cannot run, $source holds no block"
    exit 1
}

# repair_timing -hold names its buffers holdN
proc is_hold_buffer {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

proc is_register {master} {
    return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc endpoint_class {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return sram
    }
    return [expr {[[$iterm getMTerm] getName] eq "SI" ? "shift" : "register"}]
}

# endpoints in the fan-out of a net, through logic but not through registers or macros
# the search stops after a few hundred pins, since a hold buffer sits close to the endpoint it serves
proc fanout_endpoints {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    set visited 0
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[incr visited] > 400} {
                return [list truncated $found]
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_register $master]} {
                lappend found [list [endpoint_class $iterm] $iterm]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list complete $found]
}

# hold buffers by the endpoints they serve
set classes {sram register shift port}
set buffers [dict create]
set hold_count 0
set masters [dict create]
set served [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr hold_count
    dict incr masters [[$inst getMaster] getName]
    lassign [fanout_endpoints [[$inst findITerm Y] getNet]] state found
    if {$state ne "complete" || [llength $found] == 0} {
        dict incr buffers unresolved
        continue
    }
    set kinds [lsort -unique [lmap entry $found {lindex $entry 0}]]
    dict incr buffers [join [lmap class $classes {expr {$class in $kinds ? $class : [continue]}}] +]
    foreach entry [lsort -unique $found] {
        dict lappend served $entry $inst
    }
}

# delay chains
# the chain of an endpoint is every hold buffer in its fan-in, and its length is their number
foreach class $classes {
    set endpoints($class) 0
    set chain_buffers($class) 0
    set longest($class) 0
    set lengths($class) [dict create]
}
dict for {endpoint insts} $served {
    set class [lindex $endpoint 0]
    set length [llength $insts]
    incr endpoints($class)
    incr chain_buffers($class) $length
    set longest($class) [expr {max($longest($class), $length)}]
    dict incr lengths($class) [expr {min($length, 5)}]
}

# shift links and their leaf clock nets
# a link is traced back from SI through repeaters to the flop that launches it
set links 0
set links_same_leaf 0
set buffered_links 0
set buffered_same_leaf 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set buffered 0
    set driver NULL
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
            break
        }
        if {[is_hold_buffer [$driver getInst]]} {
            set buffered 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set same [expr {[[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
    incr links
    incr links_same_leaf $same
    incr buffered_links $buffered
    incr buffered_same_leaf [expr {$buffered && $same}]
}

# report
puts "hold buffers in $source"
puts [format "%d hold buffers" $hold_count]
dict for {master count} $masters {
    puts [format "  %-24s %6d" $master $count]
}
puts ""
puts "buffers by the class of the endpoints in their fan-out"
puts [format "%-22s %8s" class buffers]
foreach class [concat $classes [lsort [dict keys $buffers]]] {
    if {[dict exists $buffers $class] && ![info exists listed($class)]} {
        puts [format "%-22s %8d" $class [dict get $buffers $class]]
        set listed($class) 1
    }
}
puts ""
puts "delay chains, one an endpoint, with the hold buffers in its fan-in"
puts [format "%-10s %9s %8s %8s %8s %6s %6s %6s %6s %6s" class endpoints buffers mean longest 1 2 3 4 ">=5"]
foreach class $classes {
    set mean [expr {$endpoints($class) > 0 ? double($chain_buffers($class)) / $endpoints($class) : 0.0}]
    set histogram [lmap length {1 2 3 4 5} {expr {[dict exists $lengths($class) $length] ? [dict get $lengths($class) $length] : 0}}]
    puts [format "%-10s %9d %8d %8.2f %8d %6d %6d %6d %6d %6d" $class $endpoints($class) \
        $chain_buffers($class) $mean $longest($class) {*}$histogram]
}
puts ""
puts [format "shift links %d, on one leaf clock net %d" $links $links_same_leaf]
puts [format "shift links with hold buffers %d, on one leaf clock net %d" $buffered_links $buffered_same_leaf]

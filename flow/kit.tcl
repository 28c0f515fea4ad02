#!/usr/bin/env tclsh

set platform $env(FLOW_HOME)/platforms/asap7
set kit_dir [file normalize [lindex $argv 0]]
file mkdir $kit_dir

# everything from V7 up leaves the stack, so M7 becomes the top metal
set removed {V7 M8 V8 M9 V9 Pad}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    fconfigure $channel -translation lf
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc uses_removed {lines} {
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $::removed} {
            return 1
        }
    }
    return 0
}

# technology lef
set kept {}
set block {}
set block_name ""
foreach line [split [string trimright [read_text $platform/lef/asap7_tech_1x_201209.lef] "\n"] "\n"] {
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name] && ![regexp {;\s*$} $line]} {
            set block_name $name
            set block [list $line]
            continue
        }
        lappend kept $line
        continue
    }
    lappend block $line
    if {[regexp "^END\\s+$block_name\\s*\$" $line]} {
        set kind [lindex [lindex $block 0] 0]
        if {!($kind eq "LAYER" && $block_name in $removed) && ![uses_removed $block]} {
            lappend kept {*}$block
        }
        set block_name ""
    }
}
if {$block_name ne ""} {
    error "unterminated block $block_name in the technology lef"
}
set tech_lef [join $kept "\n"]\n
foreach layer $removed {
    if {[regexp "\\mLAYER\\s+$layer\\M" $tech_lef]} {
        error "layer $layer is still named in the derived technology lef"
    }
}
write_text $kit_dir/asap7_tech_7m.lef $tech_lef

# layer rc
set rc {}
foreach line [split [read_text $platform/setRC.tcl] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer]} {
        if {$layer in $removed} {
            continue
        }
        lappend rc [string trim $line]
    } elseif {[regexp {^\s*set_wire_rc\s} $line]} {
        lappend rc [string trim $line]
    }
}
write_text $kit_dir/setRC.tcl [join $rc "\n"]\n

# gds layer map
set map {}
foreach line [split [read_text $env(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
        lappend map $line
        continue
    }
    set layer [lindex $fields 0]
    if {$layer eq "NAME"} {
        set layer [lindex [split [lindex $fields 1] /] 0]
    }
    if {$layer in $removed} {
        continue
    }
    lappend map [join $fields "\t"]
}
write_text $kit_dir/asap7_7m.layermap [join $map "\n"]\n

# klayout technology
set lyt [read_text $platform/KLayout/asap7.lyt]
set layer_map [regexp -inline {<layer-map>layer_map\('BOUNDARY[^<]*</layer-map>} $lyt]
set entries {}
foreach entry [regexp -all -inline {'[^']*'} [lindex $layer_map 0]] {
    set layer [lindex [split [string trim $entry '] " ."] 0]
    if {$layer ni $removed} {
        lappend entries $entry
    }
}
set lyt [string map [list [lindex $layer_map 0] "<layer-map>layer_map([join $entries {;}])</layer-map>"] $lyt]
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$platform/KLayout</base-path>" lyt
regsub {<layer-properties_file>[^<]*</layer-properties_file>} $lyt "<layer-properties_file>$platform/KLayout/asap7.lyp</layer-properties_file>" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>$kit_dir/asap7_tech_7m.lef</lef-files>" lyt
# timestamps would make every stream of the same layout differ
regsub {<write-timestamps>true</write-timestamps>} $lyt {<write-timestamps>false</write-timestamps>} lyt
set lines {}
foreach line [split $lyt "\n"] {
    if {[regexp {<connection>([^<]*)</connection>} $line -> layers]} {
        set drop 0
        foreach layer [split $layers ,] {
            if {$layer in $removed} {
                set drop 1
            }
        }
        if {$drop} continue
    }
    if {[regexp {<symbols>(\S+)=} $line -> layer] && $layer in $removed} {
        continue
    }
    lappend lines $line
}
write_text $kit_dir/asap7_7m.lyt [join $lines "\n"]

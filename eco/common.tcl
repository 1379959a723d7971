# instance names keep the brackets of their registers' bits escaped, as the netlist reader leaves them
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# whether a clock net is reached from its root through buffers and inverters alone
proc ungated {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 1
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        if {![is_repeater $inst]} {
            return 1
        }
        set net [[lindex [input_of $inst] 0] getNet]
    }
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc write_chains {path chains} {
    set lines {}
    foreach chain $chains {
        set elements [dict get $chain elements]
        set items [lmap element $elements {
            lassign $element name kind root
            format {{"instance": %s, "kind": "%s", "clock": %s}} [json_string $name] $kind [json_string $root]
        }]
        set flops [llength [lmap element $elements {expr {[lindex $element 1] eq "flop" ? 1 : [continue]}}]]
        lappend lines [format "    {\"chain\": %d, \"scan_in\": %s, \"scan_out\": %s, \"flops\": %d, \"output_inversions\": %d,\n     \"elements\": \[\n      %s\n    \]}" \
            [dict get $chain chain] [json_string [dict get $chain scan_in]] [json_string [dict get $chain scan_out]] \
            $flops [dict get $chain output_inversions] [join $items ",\n      "]]
    }
    set file [open $path w]
    puts $file "{\n  \"chains\": \[\n[join $lines ",\n"]\n  \]\n}"
    close $file
}

# sign-off's own parasitics, each corner's file for that corner; a session times one mode, because
# a second mode's scenes take no parasitics by corner
proc read_signoff_parasitics {folder} {
    read_spef -corner slow [file join $folder SS.spef]
    read_spef -corner fast [file join $folder FF.spef]
}

# hold margin of the repair on sign-off's parasitics: the ECO's goal of 6 ps, and 4 ps for the wires
# that the new buffers change
set eco_hold_margin 0.010

# new flops that one clock leaf may take
set eco_leaf_flops 6

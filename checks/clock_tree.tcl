foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
}

# the tree is built, so the port budgets take their reference pins from it
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_propagated_clock [all_clocks]

# parasitics: extracted where the design is routed, else estimated from global routes
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
set out [open $::env(CHECK_OUT) w]
if {$routed} {
    extract_parasitics -ext_model_file $::env(CHECK_RULES)
    set spef [file join [file dirname $::env(CHECK_OUT)] [file rootname [file tail $::env(CHECK_OUT)]].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts $out "parasitics\textracted from $routed routed nets"
} else {
    source $::env(CHECK_SETTINGS)
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    puts $out "parasitics\testimated from global routes"
}

# clock source, and picoseconds in the session's unit of time
puts $out "unit\t[sta::time_sta_ui 1e-12]"
set clock [get_clocks $::env(CHECK_CLOCK)]
foreach source [get_property $clock sources] {
    set cell [get_cells -of_objects $source]
    puts $out "source\t[get_full_name $source]\t[get_property $cell ref_name]"
}

# kind of a sink: behind a clock gate or straight from the tree
proc gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master] || [llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# every clock pin of the clock's registers and of the macros that the clock reaches, with its latest
# arrival of a rise; macros are found by their LEF, because the timer takes a memory for a plain cell
set name [get_name $clock]
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == [$master getName]"]
        }
    }
}
set cells [dict create]
foreach cell [all_registers -clock $clock -cells] {
    dict set cells [get_full_name $cell] [list $cell 0]
}
foreach cell $macros {
    dict set cells [get_full_name $cell] [list $cell 1]
}
foreach {cell macro} [concat {*}[dict values $cells]] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
            continue
        }
        set clocks [lmap reached [get_property $pin clocks] {get_name $reached}]
        if {[lsearch -exact $clocks $name] < 0} {
            continue
        }
        set kind [expr {$macro ? "macro" : ([gated [sta::sta_to_db_pin $pin]] ? "gated" : "flop")}]
        puts $out "sink\t$kind\t[get_property $pin arrival_max_rise]\t[get_full_name $pin]"
    }
}
puts $out "end"
close $out

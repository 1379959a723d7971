foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $::env(CHECK_OUT) w]

# parasitics: a given SPEF, else the layout's own extraction
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    puts $out "parasitics\t$::env(CHECK_SPEF)"
} else {
    extract_parasitics -ext_model_file $::env(CHECK_RULES)
    set spef [file rootname $::env(CHECK_OUT)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts $out "parasitics\textracted from the layout"
}
puts $out "unit\t[sta::time_sta_ui 1e-12]"

# port registers of each forwarded clock's interface
set interfaces {
    clk_out_north {
        inputs {coef_valid coef_data* hdr_valid hdr_data*}
        outputs {coef_ready hdr_ready}
    }
    clk_out_south {
        inputs {fill_valid fill_data* fetch_ready recon_ready}
        outputs {fill_ready fetch_valid fetch_data* recon_valid recon_first recon_data*}
    }
}
set core_clock [get_clocks $::env(CHECK_CLOCK)]
foreach {clock_pin interface} $interfaces {
    set port [get_ports $clock_pin]
    puts $out [join [list pin $clock_pin [get_property $port arrival_min_rise] [get_property $port arrival_max_rise] \
        [get_property $port slew_max] [get_property $port slew_min]] \t]

    set cells [dict create]
    foreach port [get_ports [dict get $interface inputs]] {
        foreach pin [get_fanout -from $port -endpoints_only] {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach port [get_ports [dict get $interface outputs]] {
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[get_property $pin is_register_clock]} {
                dict set cells [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    foreach name [lsort [dict keys $cells]] {
        set cell [get_cells $name]
        if {[get_property $cell is_macro]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_register_clock]} {
                continue
            }
            set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
            if {[lsearch -exact $clocks [get_name $core_clock]] < 0} {
                continue
            }
            puts $out [join [list register $clock_pin [get_property $pin arrival_min_rise] \
                [get_property $pin arrival_max_rise] [get_full_name $pin]] \t]
        }
    }
}

# mean arrival over every register of the core clock, the port budgets' reference point
set total 0.0
set count 0
foreach pin [all_registers -clock $core_clock -clock_pins] {
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
}
puts $out [join [list all_registers [expr {$count ? $total / $count : 0}] $count] \t]

# path of each forwarded clock, from its pin back to the PLL: each cell with its input and output pin,
# the net that it drives, and that net's sinks
foreach clock_pin [dict keys $interfaces] {
    set net [[$block findBTerm $clock_pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        set sinks [expr {$sinks + [llength [$net getBTerms]]}]
        set output [get_pins [$driver getName /]]
        set input ""
        if {$master ne $::env(CHECK_PLL)} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set clocks [lmap clock [get_property [get_pins [$iterm getName /]] clocks] {get_name $clock}]
                if {[lsearch -exact $clocks [get_name $core_clock]] >= 0} {
                    set input $iterm
                }
            }
        }
        set input_name [expr {$input eq "" ? "-" : [$input getName /]}]
        set arrivals {}
        foreach pin [list $input_name [$driver getName /]] {
            if {$pin eq "-"} {
                lappend arrivals - - -
            } else {
                set sta_pin [get_pins $pin]
                lappend arrivals [get_property $sta_pin arrival_min_rise] [get_property $sta_pin arrival_max_rise] \
                    [get_property $sta_pin slew_max]
            }
        }
        puts $out [join [list stage $clock_pin [$inst getName] $master [expr {$x / double([$block getDbUnitsPerMicron])}] \
            [expr {$y / double([$block getDbUnitsPerMicron])}] $input_name [$driver getName /] [$net getName] $sinks \
            [get_property [get_nets [$net getName]] capacitance] {*}$arrivals] \t]
        if {$master eq $::env(CHECK_PLL) || $input eq ""} {
            break
        }
        set net [$input getNet]
    }
}
puts $out "end"
close $out

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built $::env(VIEWS_TREE)
read_sdc $::env(VIEWS_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# interfaces by forwarded clock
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

set rows {}
proc row {object figure value {related ""} {register ""}} {
    lappend ::rows [list $object $figure $value $related $register]
}

proc ps {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

proc fail {message} {
    puts stderr "port_timing: $message"
    exit 1
}

# early and late arrival of a clock's rising edge at a pin, from report_arrival
proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
    if {![regexp "${head}(\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
        fail "no rising arrival of $clock at [get_full_name $pin]:\n$text"
    }
    list $early $late
}

# arrivals and slews of one path section of a report_checks -format json
proc section {text name} {
    if {![regexp "\"$name\": \\\[(.*?)\n  \\\]" $text -> body]} {
        fail "no $name in the report:\n$text"
    }
    set points {}
    foreach {-> arrival slew} [regexp -all -inline {"arrival": ([-0-9.eE+]+),\s*(?:"capacitance": [-0-9.eE+]+,\s*)?"slew": ([-0-9.eE+]+)} $body] {
        lappend points [list $arrival $slew]
    }
    if {![llength $points]} {
        fail "no points in $name:\n$body"
    }
    return $points
}

proc field {text name} {
    if {![regexp "\"$name\": (\[-0-9.eE+\]+)" $text -> value]} {
        fail "no $name in the report:\n$text"
    }
    return $value
}

proc field_text {text name} {
    if {![regexp "\"$name\": \"(\[^\"\]*)\"" $text -> value]} {
        fail "no $name in the report:\n$text"
    }
    return $value
}

# the worst path of one edge at a port, or an empty string where no constrained path exists
proc worst_path {direction edge delay port} {
    if {$direction eq "input"} {
        set option -${edge}_from
    } else {
        set option -${edge}_to
    }
    with_output_to_variable text {report_checks $option $port -path_delay $delay -format json -digits 6}
    set paths [regexp -all {"type":} $text]
    if {!$paths} {
        return ""
    }
    if {$paths != 1 || ![regexp {"type": "(check|output_delay)"} $text]} {
        fail "expected one check or output delay in the report of [get_full_name $port]:\n$text"
    }
    return $text
}

# forwarded clock latency
foreach {clock_pin interface} $interfaces {
    lassign [clock_arrival [get_ports $clock_pin] $clock_pin] early late
    dict set latency $clock_pin early $early
    dict set latency $clock_pin late $late
    row $clock_pin latency_early [format %.3f $early]
    row $clock_pin latency_late [format %.3f $late]
}

# input ports: setup and hold against the forwarded clock pin
foreach {clock_pin interface} $interfaces {
    set clock_early [dict get $latency $clock_pin early]
    set clock_late [dict get $latency $clock_pin late]
    set registers {}
    foreach port [lsort -dictionary [lmap port [get_ports [dict get $interface inputs]] {get_full_name $port}]] {
        set found 0
        foreach edge {rise fall} {
            foreach {delay check} {max setup min hold} {
                set text [worst_path input $edge $delay [get_ports $port]]
                if {$text eq ""} continue
                set found 1
                set data [section $text source_path]
                set capture [section $text target_clock_path]
                set data_delay [expr {[field $text data_arrival_time] - [lindex $data 0 0]}]
                set register_latency [expr {[lindex $capture end 0] - [lindex $capture 0 0]}]
                set margin [field $text margin]
                if {$check eq "setup"} {
                    set value [expr {[ps [expr {$data_delay + $margin - $register_latency}]] + $clock_late}]
                } else {
                    set value [expr {[ps [expr {$register_latency + $margin - $data_delay}]] - $clock_early}]
                }
                row $port ${check}_$edge [format %.3f $value] $clock_pin [field_text $text endpoint]
            }
        }
        if {!$found} {
            row $port unconstrained - $clock_pin
        }
        foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
            lappend registers [get_full_name [get_cells -of_objects $pin]]
        }
    }

    # output ports: clock to output from the forwarded clock pin
    foreach port [lsort -dictionary [lmap port [get_ports [dict get $interface outputs]] {get_full_name $port}]] {
        set found 0
        foreach edge {rise fall} {
            foreach delay {max min} {
                set text [worst_path output $edge $delay [get_ports $port]]
                if {$text eq ""} continue
                set found 1
                set launch [section $text source_clock_path]
                set data [section $text source_path]
                set arrival [ps [expr {[field $text data_arrival_time] - [lindex $launch 0 0]}]]
                if {$delay eq "max"} {
                    set value [expr {$arrival - $clock_early}]
                } else {
                    set value [expr {$arrival - $clock_late}]
                }
                row $port delay_${delay}_$edge [format %.3f $value] $clock_pin [field_text $text startpoint]
                row $port transition_${delay}_$edge [ps [lindex $data end 1]] $clock_pin
            }
        }
        if {!$found} {
            row $port unconstrained - $clock_pin
        }
        foreach pin [get_fanin -to [get_ports $port] -startpoints_only] {
            if {[get_property $pin is_register_clock]} {
                lappend registers [get_full_name [get_cells -of_objects $pin]]
            }
        }
    }

    # mean clock arrival at the port registers, midway between early and late. Clock gates have
    # no register clock pin and are left out.
    set total 0.0
    set count 0
    foreach name [lsort -unique $registers] {
        set cell [get_cells $name]
        if {[get_property $cell is_macro]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_register_clock]} continue
            lassign [clock_arrival $pin core_clk] early late
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        fail "no port registers of $clock_pin"
    }
    row $clock_pin register_arrival_mean [format %.3f [expr {$total / $count}]]
    row $clock_pin register_count $count
}

set out [open $::env(VIEWS_PORT_TIMING) w]
puts $out "# object\tfigure\tvalue (ps)\trelated pin\tregister"
foreach row $rows {
    puts $out [join $row \t]
}
close $out
puts "views: [llength $rows] port timing figures at $::env(VIEWS_CORNER)"

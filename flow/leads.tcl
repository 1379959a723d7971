# early and late arrival of a clock at a pin or port in one scene, or nothing
proc arrival_window {object clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $object}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# clock pins of the core clock's registers on the ports of one forwarded clock's interface
proc interface_registers {interface} {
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
    set pins {}
    foreach name [lsort [dict keys $cells]] {
        set cell [get_cells $name]
        if {[get_property $cell is_macro]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# each forwarded clock's lead over the mean arrival at its port registers, both taken at the middle
# of their early and late arrival, and the early to late spread at its pin, in ps
proc forwarded_leads {scene} {
    set leads [dict create]
    dict for {port interface} $::forwarded_interfaces {
        lassign [arrival_window [get_ports $port] $port $scene] early late
        set pin [expr {($early + $late) / 2.0}]
        set times {}
        foreach register [interface_registers $interface] {
            set window [arrival_window $register core_clk $scene]
            if {[llength $window]} {
                lappend times [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set leads $port [list [expr {$mean - $pin}] [expr {$late - $early}] [llength $times]]
    }
    return $leads
}

proc report_leads {prefix scene} {
    set leads [forwarded_leads $scene]
    set values [dict values $leads]
    set text [join [lmap {port lead} $leads {format "%s %.1f ps (spread %.1f, %d registers)" $port {*}$lead}] {, }]
    set difference [expr {[lindex [lindex $values 0] 0] - [lindex [lindex $values 1] 0]}]
    puts [format "%s leads at %s: %s, %.1f ps apart" $prefix $scene $text [expr {abs($difference)}]]
    return $leads
}

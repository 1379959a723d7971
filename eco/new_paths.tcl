# timing of the paths through the spares that a metal-only ECO uses, on sign-off's parasitics, one
# corner and one mode a session
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set side $::env(ECO_SIDE)

set used {}
set file [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $file] \n] {
    set inst [lindex [regexp -all -inline {\S+} [lindex [split $line #] 0]] 0]
    if {[regexp {^spare_[0-9]+_} $inst] && $inst ni $used} {
        lappend used $inst
    }
}
close $file

# worst slack through each used spare's output, and the worst path of all in full
set out [open $::env(ECO_REPORT) w]
puts $out "spare\tpin\t$side slack ps"
set worst {}
foreach inst $used {
    set pin [lindex [get_pins -of_objects [get_cells $inst] -filter "direction == output"] 0]
    set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
        puts $out "$inst\t[get_full_name $pin]\tunconstrained"
        continue
    }
    set slack [get_property $path slack]
    puts $out [format "%s\t%s\t%.1f" $inst [get_full_name $pin] $slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $pin]
    }
}
close $out
report_checks -through [lindex $worst 1] -path_delay $side -format full_clock_expanded -fields {cap slew} -digits 1 \
    > $::env(ECO_REPORT).path
puts [format "eco: worst %s slack through the used spares %.1f ps, at %s" $side [lindex $worst 0] [get_full_name [lindex $worst 1]]]

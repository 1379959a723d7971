# the clock leaves that took the ECO's new flops: sinks, load and the slowest edge at a sink, at the
# typical corner on the final layout's parasitics, against the tree's fanout and sign-off's bar for a
# clock pin's edge at that corner
set clock_pin_slew 60.0
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source [file join $flow_dir netlist.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# a smaller fanout limit may be given, to see the check fail
set fanout_limit [expr {[info exists ::env(ECO_LEAF_FANOUT)] ? $::env(ECO_LEAF_FANOUT) : $clock_leaf_fanout}]
set failed 0
set file [open $::env(ECO_LEAVES)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name driver
    set net [$block findNet $name]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set load [get_property [get_nets $name] capacitance]
    set worst 0.0
    set limit 1e9
    foreach iterm $sinks {
        set pin [get_pins [$iterm getName /]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set verdict [expr {[llength $sinks] <= $fanout_limit && $worst <= $clock_pin_slew ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "leaves: %s %s, driven by %s, %d sinks (tree limit %d), %.1f fF, slowest edge at a sink %.1f ps (limit %.1f ps)" \
        $verdict $name $driver [llength $sinks] $fanout_limit $load $worst $clock_pin_slew]
}
close $file
if {$failed} {
    error "leaves: $failed leaves over a limit"
}

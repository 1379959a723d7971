# hold repair on the ECO's routed database, timed on sign-off's own parasitics of that layout at each
# corner, by buffer insertion alone: every cell that the layout has stays in place at its size; the
# stage runs once for each mode
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source [file join $flow_dir netlist.tcl]
source [file join $flow_dir vt.tcl]
source [file join $flow_dir reports.tcl]
source [file join [file dirname [file normalize [info script]]] common.tcl]
set_propagated_clock [all_clocks]
unset_dont_use $hold_cells
read_signoff_parasitics $::env(ECO_PARASITICS)
report_setup "eco: [file tail $::env(FLOW_SDC)] before hold repair"
write_timing [file join $output before]

set kept {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend kept [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
}
remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the margin covers the change of the wires that the new buffers bring
set start [clock seconds]
repair_timing -hold -hold_margin [expr {$eco_hold_margin * 1000}] -skip_size_down
detailed_placement
check_placement -verbose
puts "eco: hold repair took [expr {[clock seconds] - $start}] s"

# every net of a new buffer is routed again
set known [dict create]
foreach entry $kept {
    dict set known [[lindex $entry 0] getName] 1
}
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $added hold buffers, [dict size $touched] nets to route again"
set file [open [file join $output rerouted.txt] w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

global_route -end_incremental -congestion_report_file [file join $output congestion.rpt]
set start [clock seconds]
detailed_route -output_drc [file join $output drc.rpt] -verbose 1 -droute_time_limit $route_time_limit
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

filler_placement $filler_cells
foreach entry $kept {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose
global_connect
detailed_route -check_only -output_drc [file join $output drc_check.rpt]
set markers [regexp -all -line {^violation type:} [read [open [file join $output drc_check.rpt]]]]
puts "eco: $markers router violations, [check_wiring] wiring faults"
save_stage

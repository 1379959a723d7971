# the south forwarded clock taken from the trunk: the buffer ahead of clk_out_south's port buffer leaves
# the register tree's leaf that it hangs on and joins the net that clock_forward drives to
# clk_out_north's port buffer; a metal-only change, in which every cell keeps its master and place
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source [file join $flow_dir netlist.tcl]
source [file join $flow_dir reports.tcl]
source [file join [file dirname [file normalize [info script]]] common.tcl]
set_propagated_clock [all_clocks]
report_setup "eco: before the change"

# the forwarded clock net: what drives north's port buffer
proc port_buffer {port} {
    set driver [driver_of [[$::block findBTerm $port] getNet]]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
        error "eco: $port has no port buffer"
    }
    return [$driver getInst]
}
set north_buffer [port_buffer clk_out_north]
set forward_net [[lindex [input_of $north_buffer] 0] getNet]
set forward_driver [[driver_of $forward_net] getInst]
puts "eco: clk_out_north: [$north_buffer getName] on [$forward_net getName], driven by [$forward_driver getName] ([[$forward_driver getMaster] getName])"

# south's own chain: back from its port buffer through repeaters that drive nothing else, to the
# first net with other loads, which is where the chain taps the clock
set chain [list [port_buffer clk_out_south]]
while {1} {
    set net [[lindex [input_of [lindex $chain 0]] 0] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [driver_of $net]
    if {[llength $loads] != 1 || $driver eq "" || ![is_repeater [$driver getInst]]} {
        break
    }
    set chain [linsert $chain 0 [$driver getInst]]
}
set tap_net $net
set first [lindex $chain 0]
puts "eco: clk_out_south: [join [lmap inst $chain {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}] ", "], tapped at [$tap_net getName] with [llength $loads] loads"
if {$tap_net eq $forward_net} {
    error "eco: clk_out_south already hangs on [$forward_net getName]"
}

# the edit: the chain's first buffer moves from the leaf to the forwarded clock net
proc cell_places {} {
    lsort [lmap inst [$::block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]
}
set cells [cell_places]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -start_incremental
reconnect [lindex [input_of $first] 0] $forward_net
puts "eco: [$first getName]/[[[lindex [input_of $first] 0] getMTerm] getName] moved from [$tap_net getName] to [$forward_net getName]"

# no cell was added, removed, moved or resized, so nothing is legalized
if {[cell_places] ne $cells} {
    error "eco: the edit changed a cell"
}
check_placement -verbose

# the leaf loses its wires and is routed again; the forwarded clock net keeps its wires to north's
# port buffer, so that north's path stays as released, and the router adds the branch to the moved
# buffer, which may cross the PLL on M6 and M7 as other signals do, since its blockage ends at M5
if {[$tap_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$tap_net getWire]
}
set touched [list $forward_net $tap_net]
set file [open [file join $output rerouted.txt] w]
puts $file [join [lsort [lmap net $touched {$net getName}]] \n]
close $file
set file [open [file join $output changed.txt] w]
puts $file "forward\t[$forward_net getName]\t[$forward_driver getName]"
puts $file "leaf\t[$tap_net getName]\t[[[driver_of $tap_net] getInst] getName]"
puts $file "moved\t[$first getName]\t[[[lindex [input_of $first] 0] getMTerm] getName]"
close $file
puts "eco: [llength $touched] nets to route again"

global_route -end_incremental -congestion_report_file [file join $output congestion.rpt]
set start [clock seconds]
detailed_route -output_drc [file join $output drc.rpt] -verbose 1 -droute_time_limit $route_time_limit
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

global_connect
detailed_route -check_only -output_drc [file join $output drc_check.rpt]
set markers [regexp -all -line {^violation type:} [read [open [file join $output drc_check.rpt]]]]
set faults [check_wiring]
puts "eco: $markers router violations, $faults wiring faults"
if {$markers || $faults} {
    error "eco: the routed layout is not clean"
}
save_stage

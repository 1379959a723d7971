# the forwarded clocks' leads on the tree stage's layout at one corner, with placement wires
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir leads.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leads [report_leads "leads: $::env(FLOW_CORNER)," [lindex [lmap scene [sta::scenes] {$scene name}] 0]]

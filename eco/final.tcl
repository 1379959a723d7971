# the ECO's final database, netlist and parasitics, as the release's final stage writes them
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source [file join $flow_dir netlist.tcl]
source [file join $flow_dir vt.tcl]
source [file join $flow_dir reports.tcl]
set_propagated_clock [all_clocks]

save_stage
set physical {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] [file join $output vdec.v]

extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules] -for_timing
write_spef [file join $output vdec.spef]
report_setup "eco: final"
write_timing [file join $output timing]
report_insertion [file join $output clock_tree.txt] [clock_root [[[$block findInst clock_spine] findITerm A] getNet]]
report_vt final
report_design_area
report_cell_usage

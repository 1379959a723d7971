foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

# parasitics ahead of the constraints, whose port budgets are measured on the tree when they are read
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built $::env(VIEWS_TREE)
read_sdc $::env(VIEWS_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name vdec_$::env(VIEWS_CORNER) -cell_name vdec $::env(VIEWS_LIB)

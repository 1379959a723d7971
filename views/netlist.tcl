read_db $::env(VIEWS_DB)

# taps and fill carry no logic and have no timing view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(VIEWS_NETLIST)

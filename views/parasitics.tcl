foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# extracted where the design is routed, else estimated from global routes
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
set files $::env(VIEWS_SPEF)
set first [lindex $files 0]
if {$routed} {
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $first
    puts "views: parasitics extracted from $routed routed nets"
} else {
    source $::env(VIEWS_SETTINGS)
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing -spef_file $first
    puts "views: parasitics estimated from global routes, since the design has no wires"
}

# the kit's rules hold one model, so every corner takes the same parasitics
foreach file [lrange $files 1 end] {
    file copy -force $first $file
}

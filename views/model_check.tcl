read_liberty $::env(MODEL_LIB)
read_verilog $::env(MODEL_TOP)
link_design vdec_top

# the neighbours' clocks start at the block's forwarded clock pins
set period 888.9
create_clock -name north -period $period [get_pins u_vdec/clk_out_north]
create_clock -name south -period $period [get_pins u_vdec/clk_out_south]

# neighbour budgets
set_input_delay -clock north -max 300 [get_ports coef_valid]
set_input_delay -clock north -min 100 [get_ports coef_valid]
set_input_delay -clock south -max 300 [get_ports {fill_data* recon_ready}]
set_input_delay -clock south -min 200 [get_ports {fill_data* recon_ready}]
set_output_delay -clock south -max 300 [get_ports {recon_valid fetch_data*}]
set_output_delay -clock south -min 0 [get_ports {recon_valid fetch_data*}]
set_load 5 [all_outputs]

set checks {
    u_vdec/coef_valid north
    u_vdec/fill_data[0] south
    u_vdec/recon_ready south
    recon_valid south
    fetch_data[0] south
}

set missing 0
foreach {name clock} $checks {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports $name]
    }
    foreach delay {max min} {
        # the open timer crashed on a report that followed find_timing_paths, so the report comes first
        report_checks -to $pin -path_delay $delay -unconstrained -format full_clock -digits 3
        set ends [find_timing_paths -to $pin -path_delay $delay]
        set clocks [lmap end $ends {get_name [get_property $end endpoint_clock]}]
        if {![llength $ends] || $clocks ne $clock} {
            puts "model_check: $name ($delay) is not timed against $clock"
            incr missing
        } else {
            puts "model_check: $name ($delay) slack [format %.3f [get_property [lindex $ends 0] slack]] against $clock"
        }
    }
}

# the timer accepts the defined pin attributes but does not return them, so they are read from the file
set file [open $::env(MODEL_LIB)]
set liberty [read $file]
close $file
foreach pin {clk_out_north clk_out_south} {
    set start [string first "pin(\"$pin\")" $liberty]
    set block [string range $liberty $start [string first "pin(" $liberty [expr {$start + 1}]]]
    foreach attribute {forwarded_latency_early forwarded_latency_late port_register_arrival} {
        if {$start < 0 || ![regexp "\n\\s*$attribute : (\[-0-9.\]+);" $block -> value]} {
            puts "model_check: $pin has no $attribute"
            incr missing
        } else {
            puts "model_check: $pin $attribute $value"
        }
    }
}

if {$missing} {
    puts "model_check: $missing checks missing"
    exit 1
}
puts "model_check: every check is timed against its forwarded clock"

# Power of a layout's clock network, as sign-off's power check computes it: OpenSTA's
# instance_power at the typical corner with no clock defined, so every pin takes the activity
# that it is given. Run by scripts/clock_power.py, which traces the clock network and writes the
# activity; see that script for the whole of it.
#
# Environment:
#   CP_LIBS      Liberty files (the typical corner, the SRAM and PLL views)
#   CP_ODB       the layout's database, or CP_DEF with CP_LEFS
#   CP_SPEF      extracted parasitics; without it, wires are estimated from the placement with
#                the flow's fitted wire values (CP_SETTINGS, flow/settings.tcl) times CP_WIRE_SCALE
#   CP_ACTIVITY  an activity file of sign-off's form to read as it is (every pin of the workload);
#                without it, the clock network's pins take the activity that the tracer writes
#   CP_OUT       the output folder
#   CP_PYTHON    the command that runs scripts/clock_power.py

set out $::env(CP_OUT)
file mkdir $out
set_cmd_units -time ns -capacitance pF -resistance kOhm
suppress_message STA 1212
foreach lib $::env(CP_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(CP_ODB)] && $::env(CP_ODB) ne ""} {
    read_db $::env(CP_ODB)
} else {
    foreach lef $::env(CP_LEFS) {
        read_lef $lef
    }
    read_def $::env(CP_DEF)
}
set block [ord::get_db_block]
# the ports' loads, as sign-off's power session takes them from the SDC
if {[info exists ::env(CP_PORT_LOAD)]} {
    set_load -pin_load $::env(CP_PORT_LOAD) [all_outputs]
}

# the connectivity, for the tracer: each instance's master and each net's pins
set start [clock seconds]
set file [open [file join $out netlist.tsv] w]
fconfigure $file -buffersize 1000000
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $file "I\t[$inst getName]\t[$master getName]\t[$master getType]"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[string index [$iterm getIoType] 0]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "/[$bterm getName]:[string index [$bterm getIoType] 0]"
    }
    puts $file "N\t[$net getName]\t[join $pins \t]"
}
close $file
puts "clock_power: netlist written in [expr {[clock seconds] - $start}] s"

# parasitics
if {[info exists ::env(CP_SPEF)] && $::env(CP_SPEF) ne ""} {
    # sign-off's timer takes the file's divider; this one reads the flat names of a '/' divider as they are
    set divider [expr {[llength [info commands sta::set_path_divider]] > 0}]
    if {$divider} {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CP_SPEF)] 1]
    }
    read_spef $::env(CP_SPEF)
    if {$divider} {
        sta::set_path_divider /
    }
    puts "clock_power: parasitics from $::env(CP_SPEF)"
} else {
    source $::env(CP_SETTINGS)
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    set scale [expr {[info exists ::env(CP_WIRE_SCALE)] ? $::env(CP_WIRE_SCALE) : 1.0}]
    foreach {layer values} $layer_rc {
        lassign $values ohms farads
        set_layer_rc -layer $layer -resistance [expr {$ohms / 1000.0}] -capacitance [expr {$farads * $scale}]
    }
    lassign $signal_wire_rc ohms farads
    # no clock is defined, so every net takes the signal value, as the flow's signal nets do
    set_wire_rc -signal -resistance [expr {$ohms / 1000.0}] -capacitance [expr {$farads * $scale}]
    set_wire_rc -clock -resistance [expr {$ohms / 1000.0}] -capacitance [expr {$farads * $scale}]
    estimate_parasitics -placement
    puts "clock_power: parasitics estimated from the placement, wire capacitance x $scale"
}

# the tracer classifies the clock network and writes its activity
set start [clock seconds]
exec {*}$::env(CP_PYTHON) trace --netlist [file join $out netlist.tsv] --out $out {*}$::env(CP_TRACE_ARGS) >@ stdout 2>@ stderr
puts "clock_power: traced in [expr {[clock seconds] - $start}] s"

set start [clock seconds]
if {[info exists ::env(CP_ACTIVITY)] && $::env(CP_ACTIVITY) ne ""} {
    namespace eval ::so {}
    source $::env(CP_ACTIVITY)
    puts "clock_power: activity of every pin from $::env(CP_ACTIVITY)"
} else {
    source [file join $out activity.tcl]
    puts "clock_power: activity of the clock network from the tracer"
}
puts "clock_power: activity set in [expr {[clock seconds] - $start}] s"

# each instance's power, as sign-off's table has it
set start [clock seconds]
set scene [sta::cmd_scene]
set table [open [file join $out instances.tsv] w]
fconfigure $table -buffersize 1000000
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts "clock_power: instance power in [expr {[clock seconds] - $start}] s"

# each clock net's wire and pin capacitance, and each of its load pins' capacitance
set table [open [file join $out nets.tsv] w]
puts $table "net\twire_f\tpins_f"
set pins [open [file join $out pins.tsv] w]
puts $pins "pin\tcap_f"
set names [open [file join $out clock_nets.txt]]
while {[gets $names line] >= 0} {
    lassign [split $line \t] name pin_name
    set pin [sta::find_pin $pin_name]
    set net [expr {$pin eq "" || $pin eq "NULL" ? "" : [$pin net]}]
    if {$net eq "" || $net eq "NULL"} {
        puts "clock_power: no net $name in the timer"
        continue
    }
    puts $table [join [list $name [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]] \t]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set port [$pin liberty_port]
        set cap [expr {$port eq "NULL" ? 0.0 : [$port capacitance $scene max]}]
        puts $pins "[string map {\\ {}} [get_full_name $pin]]\t$cap"
    }
}
close $names
close $table
close $pins
puts "clock_power: done"

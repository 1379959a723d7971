# functional ECO on the release's routed database: the changed registers' cones brought in from the
# patched netlist, dead gates removed, new cells placed in free sites around every release cell,
# new flops put on the scan chains and the clock tree's leaves, and the changed nets routed again
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source [file join $flow_dir netlist.tcl]
source [file join $flow_dir vt.tcl]
source [file join $flow_dir reports.tcl]
source [file join [file dirname [file normalize [info script]]] common.tcl]
set_propagated_clock [all_clocks]
set db [ord::get_db]

# release cells stay where they are, at their sizes
set release_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER}} {
        lappend release_cells $inst
    }
}
puts "eco: [llength $release_cells] release cells"
remove_fillers

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# nets whose pins change are routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# the cones, written by eco/cones.py
source $::env(ECO_CONES)

proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
            return $net
        }
        pin {
            set inst [find_inst $name]
            return [output_net $inst $pin]
        }
        port {
            # behind the port's own buffer
            set net [[$::block findBTerm $name] getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
                set buffer [[lindex $loads 0] getInst]
                set net [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
            }
            return $net
        }
    }
    error "eco: unknown reference $reference"
}

# new registers as scan flops, new gates as they were synthesized
set new_cells {}
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name master new pins
    if {!$new} {
        continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "eco: new register $name of $master has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] [escaped $name]]
    lappend new_cells $inst
    lappend new_flops $inst
}
foreach entry $eco_gates {
    lassign $entry name master
    lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}
puts "eco: [llength $new_flops] new flops, [expr {[llength $new_cells] - [llength $new_flops]}] new gates"

# connections; a changed register leaves its old cone behind
set old_nets {}
set clock_pins {}
foreach entry $eco_connections {
    lassign $entry name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    if {$reference eq "clock"} {
        lappend clock_pins $iterm
        continue
    }
    set net [resolve $reference]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            continue
        }
        lappend old_nets $old
        touch $old
    }
    reconnect $iterm $net
    touch $net
}

# dead gates: cells whose outputs no longer reach anything, back from the old cones
set removed {}
set work $old_nets
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[catch {$net getName}]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set other [$iterm getNet]
            if {[llength [lmap load [$other getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]} {
                set used 1
            }
        }
    }
    if {$used} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            lappend work $input_net
            touch $input_net
        }
    }
    lappend removed [list [$inst getName] [$master getName]]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach dead_net $outputs {
        if {[llength [$dead_net getITerms]] == 0 && [llength [$dead_net getBTerms]] == 0} {
            dict unset touched [$dead_net getName]
            odb::dbNet_destroy $dead_net
        }
    }
}
set release_cells [lmap inst $release_cells {expr {[catch {$inst getName}] ? [continue] : $inst}}]
puts "eco: [llength $removed] dead gates removed"
set file [open [file join $output removed.txt] w]
foreach entry $removed {
    puts $file [join $entry \t]
}
close $file

# first places: each new cell at the mean of the cells it connects to, repeated so that chains of
# new cells settle between their fixed ends; nets of many pins pull nothing
set neighbours [dict create]
foreach inst $new_cells {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    dict set neighbours $inst $others
}
set place [dict create]
foreach inst $release_cells {
    dict set place $inst [location $inst]
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $place $other]} {
                lassign [dict get $place $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_cells {
    lassign [expr {[dict exists $place $inst] ? [dict get $place $inst] : $middle}] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# legal sites for the new cells only
set statuses [dict create]
foreach inst $release_cells {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose

# the core clock's root, seen from the flops of the release's chains
set chains $eco_chains
set core_root [lindex [lindex [dict get [lindex $chains 0] elements] 0] 2]

# clock from the nearest leaf of the core tree that no clock gate drives and that has room: a leaf
# grows no larger than the largest that the tree builder made and takes a few new flops at most, so
# that its wire and its edges stay close to the tree's own
set leaves {}
foreach inst $release_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [is_repeater [$driver getInst]] && [ungated $net] && [clock_root $net] eq $core_root} {
        dict set leaves [$net getName] [location [$driver getInst]]
    }
}
set largest 0
dict for {name place} $leaves {
    set net [$block findNet $name]
    set largest [expr {max($largest, [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]])}]
}
set leaf_room [expr {min($largest, $clock_leaf_fanout)}]
puts "eco: a leaf takes new flops up to $leaf_room sinks, the largest of the release's tree"
set taken [dict create]
foreach iterm $clock_pins {
    set flop [$iterm getInst]
    lassign [location $flop] fx fy
    set best ""
    dict for {name place} $leaves {
        set net [$block findNet $name]
        set sinks [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
        if {$sinks >= $leaf_room || ([dict exists $taken $name] && [llength [dict get $taken $name]] >= $eco_leaf_flops)} {
            continue
        }
        lassign $place x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of the core clock has room for [$flop getName]"
    }
    set net [lindex $best 1]
    $iterm connect $net
    touch $net
    dict lappend taken [$net getName] [$flop getName]
}
set file [open [file join $output clock_leaves.txt] w]
dict for {name flops} $taken {
    set net [$block findNet $name]
    set sinks [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
    puts $file [format "%s\t%s\t%d sinks\t%s" $name [[[driver_of $net] getInst] getName] $sinks [join $flops " "]]
    puts [format "eco: clock leaf %s now drives %d sinks, %d of them new" $name $sinks [llength $flops]]
}
close $file

# scan enable from the nearest buffer of its tree
set enable_nets [dict create]
foreach inst $release_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        set driver [driver_of $net]
        if {$driver ne ""} {
            dict set enable_nets [$net getName] [location [$driver getInst]]
        }
    }
}
foreach flop $new_flops {
    lassign [location $flop] fx fy
    set best ""
    dict for {name place} $enable_nets {
        lassign $place x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    set net [$block findNet [lindex $best 1]]
    [$flop findITerm SE] connect $net
    touch $net
}

# new flops on the chains: each after the nearest core flop of a chain that still has room, so that the
# chains stay within one flop of each other, and never between a synchronizer's stages
set lengths [lmap chain $chains {llength [lmap element [dict get $chain elements] {expr {[lindex $element 1] eq "flop" ? 1 : [continue]}}]}]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
set longer [expr {$total % $scan_chains}]
set room {}
foreach index [lsort -integer -decreasing -indices $lengths] {
    dict set room $index [expr {$total / $scan_chains + ([dict size $room] < $longer) - [lindex $lengths $index]}]
}
set room [lmap index [lsort -integer [dict keys $room]] {dict get $room $index}]
set slots {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set elements [dict get [lindex $chains $index] elements]
    for {set at 0} {$at < [llength $elements] - 1} {incr at} {
        lassign [lindex $elements $at] name kind root
        lassign [lindex $elements [expr {$at + 1}]] next_name next_kind next_root
        if {$kind ne "flop" || $next_kind ne "flop" || $root ne $core_root || $next_root ne $core_root} {
            continue
        }
        set inst [find_inst $name]
        set next [find_inst $next_name]
        if {[source_instance [[$next findITerm D] getNet]] eq $inst} {
            continue
        }
        lappend slots [list $index $name $next_name {*}[location $inst]]
    }
}
set stitched {}
foreach flop [lsort -command {apply {{a b} {expr {[lindex [location $a] 1] - [lindex [location $b] 1]}}}} $new_flops] {
    lassign [location $flop] fx fy
    set best ""
    foreach slot $slots {
        lassign $slot index name next_name x y
        if {[lindex $room $index] <= 0} {
            continue
        }
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $slot]
        }
    }
    set chosen [lindex $best 1]
    lassign $chosen index name next_name x y
    set next [find_inst $next_name]
    set flop_name [string map {\\ {}} [$flop getName]]
    set scan_net [[$next findITerm SI] getNet]
    touch $scan_net
    reconnect [$next findITerm SI] [output_net $flop QN]
    [$flop findITerm SI] connect $scan_net
    touch [output_net $flop QN]

    # the new flop takes the slot's place, and the slot now ends on it
    set chain [lindex $chains $index]
    set elements [dict get $chain elements]
    set at [lsearch -exact -index 0 $elements $name]
    dict set chain elements [linsert $elements [expr {$at + 1}] [list $flop_name flop $core_root]]
    lset chains $index $chain
    set slots [lmap slot $slots {expr {$slot eq $chosen ? [list $index $name $flop_name $x $y] : $slot}}]
    lappend slots [list $index $flop_name $next_name $fx $fy]
    lset room $index [expr {[lindex $room $index] - 1}]
    lappend stitched [list $flop_name $index $name $next_name]
}
set lengths [lmap chain $chains {llength [lmap element [dict get $chain elements] {expr {[lindex $element 1] eq "flop" ? 1 : [continue]}}]}]
puts "eco: chains of [join $lengths {, }] flops"
write_chains [file join $output scan_chains.json] $chains
set file [open [file join $output stitched.txt] w]
foreach entry $stitched {
    puts $file [join $entry \t]
}
close $file

# the new logic is as synthesis left it, with its buffering to do: repair of the new cells and of the
# nets that reach them, with every release cell kept as it is; hold waits for sign-off's parasitics
estimate_parasitics -placement
report_setup "eco: placed"
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin [expr {$route_setup_margin * 1000}]
limit_slvt eco
detailed_placement
check_placement -verbose
report_setup "eco: repaired"

# supplies of the new cells
global_connect

# routes again for the changed nets only: those edited above and every net of a cell that the
# release did not have
set release_names [dict create]
foreach inst $release_cells {
    dict set release_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $release_names [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
            }
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"
set file [open [file join $output rerouted.txt] w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_db [file join $output placed.odb]

global_route -end_incremental -congestion_report_file [file join $output congestion.rpt]
set start [clock seconds]
detailed_route -output_drc [file join $output drc.rpt] -verbose 1 -droute_time_limit $route_time_limit
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# fill again, and the release cells back to their own status
filler_placement $filler_cells
foreach inst $release_cells {
    $inst setPlacementStatus [dict get $statuses $inst]
}
check_placement -verbose
global_connect
detailed_route -check_only -output_drc [file join $output drc_check.rpt]
set markers [regexp -all -line {^violation type:} [read [open [file join $output drc_check.rpt]]]]
puts "eco: $markers router violations, [check_wiring] wiring faults"
save_stage

set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
extract_parasitics -ext_model_file $rules -for_timing
report_setup "eco: routed"
write_timing [file join $output timing]

# metal-only ECO on a routed release: spares and design pins rewired from a connection list, the
# touched nets routed again with every other net's wiring held
# ECO_STEP edit: rewire on the release's database, count gcell edges over capacity, write the DEF
# ECO_STEP route: route the touched nets in a scratch session where every other net is special
# ECO_STEP join: read the DEF with the routed nets joined in, restore dont_touch, check the rules
set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
source [file join $flow_dir settings.tcl]
set output $::env(FLOW_OUTPUT)
file mkdir $output
set_thread_count $::env(FLOW_THREADS)
set step $::env(ECO_STEP)

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return [lmap line $lines {expr {$line eq "" ? [continue] : $line}}]
}

proc write_lines {path lines} {
    set file [open $path w]
    foreach line $lines {
        puts $file $line
    }
    close $file
}

proc read_layout {def} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_def $def
}

proc routing_settings {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_trunk_layers -]
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc overflow_edges {report} {
    set edges 0
    if {[file exists $report]} {
        set file [open $report]
        set edges [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    return $edges
}

# names as the netlist and the list give them, with the DEF's escaped brackets
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {\[ \\\[ \] \\\]} $name]]
    }
    return $object
}

# edit
proc edit {} {
    read_db $::env(FLOW_INPUT)
    set ::block [ord::get_db_block]
    set block $::block

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held "inst [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend held "net [$net getName]"
        }
    }
    write_lines [file join $::output dont_touch.txt] $held
    puts "eco: [llength $held] dont_touch instances and nets"

    # the connection list, each line checked against the layout before anything changes
    set connections {}
    set seen [dict create]
    foreach line [read_lines $::env(ECO_CONNECTIONS)] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] ni {3 5} || ([llength $words] == 5 && [lindex $words 3] ne "from")} {
            error "eco: cannot read the line '$line'"
        }
        lassign $words inst_name pin net_name - old_name
        set inst [find_object Inst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $inst_name has no pin $pin"
        }
        if {[dict exists $seen $inst_name/$pin]} {
            error "eco: $inst_name $pin is listed twice"
        }
        dict set seen $inst_name/$pin 1
        set present [$iterm getNet]
        set present_name [expr {$present eq "NULL" ? "" : [$present getName]}]
        if {[regexp {^spare_(\d+)_} $inst_name -> group]} {
            if {[$iterm isInputSignal] && $present_name ne "spare_${group}_low"} {
                error "eco: $inst_name $pin is on '$present_name', not on spare_${group}_low"
            }
            if {[$iterm isOutputSignal] && $present ne "NULL" && $pin ne "QN"} {
                error "eco: $inst_name $pin already drives $present_name"
            }
            if {$old_name ne ""} {
                error "eco: a spare's line names no former net: $line"
            }
        } elseif {$old_name eq "" || $present eq "NULL" || $present ne [find_object Net $old_name]} {
            error "eco: $inst_name $pin is on '$present_name', and the line names '$old_name'"
        }
        lappend connections [list $inst $iterm $net_name $present]
    }
    puts "eco: [llength $connections] connections in $::env(ECO_CONNECTIONS)"

    # the release's global routes again, with the fill in place
    routing_settings
    global_route -start_incremental

    # rewiring; the listed spares and their tie nets lose dont_touch for it
    set touched [dict create]
    set created 0
    foreach connection $connections {
        lassign $connection inst iterm net_name present
        set net [find_object Net $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $net_name]
            incr created
        }
        $inst setDoNotTouch 0
        foreach side [list $present $net] {
            if {$side ne "NULL"} {
                $side setDoNotTouch 0
                dict set touched [$side getName] $side
            }
        }
        $iterm disconnect
        $iterm connect $net
    }
    foreach {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $created nets created, [dict size $touched] nets touched"
    write_lines [file join $::output touched.txt] [lsort [dict keys $touched]]

    set report [file join $::output congestion.rpt]
    file delete -force $report
    global_route -end_incremental -congestion_report_file $report
    set edges [overflow_edges $report]
    write_lines [file join $::output overflow.txt] [list $edges]
    puts "eco: $edges gcell edges over capacity on the incremental global routes"

    write_db [file join $::output vdec.odb]
    write_def [file join $::output vdec.def]
}

# route, in a session of its own read from the DEF
proc route_touched {} {
    read_layout $::env(ECO_DEF)
    set ::block [ord::get_db_block]
    set touched [dict create]
    foreach name [read_lines $::env(ECO_TOUCHED)] {
        dict set touched $name 1
    }

    # every other net keeps its shapes as special wires, which the router neither moves nor reroutes
    set held 0
    set shapes 0
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            $itr begin $wire
            while {[$itr next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "eco: $held nets held, $shapes shapes"

    set count [dict size $touched]
    if {$count == 0} {
        puts "eco: no net to route"
        write_def [file join $::output vdec.def]
        return
    }
    routing_settings
    set report [file join $::output congestion.rpt]
    file delete -force $report
    global_route -allow_congestion -congestion_report_file $report -verbose
    puts "eco: [overflow_edges $report] gcell edges over capacity on the global routes of the $count touched nets"
    set start [clock seconds]
    detailed_route -output_drc [file join $::output drc.rpt] -verbose 1 -droute_time_limit $::route_time_limit
    puts "eco: detailed route of the $count touched nets took [expr {[clock seconds] - $start}] s"
    write_def [file join $::output vdec.def]
}

# join
proc join_layout {} {
    read_layout $::env(ECO_DEF)
    set ::block [ord::get_db_block]
    set restored 0
    foreach line [read_lines $::env(ECO_DONT_TOUCH)] {
        regexp {^(\S+) (.*)$} $line -> kind name
        set object [$::block find[expr {$kind eq "inst" ? "Inst" : "Net"}] $name]
        if {$object eq "NULL"} {
            error "eco: the joined layout has no $kind $name, which was dont_touch"
        }
        $object setDoNotTouch 1
        incr restored
    }
    puts "eco: dont_touch set again on $restored instances and nets"

    set report [file join $::output drc_check.rpt]
    detailed_route -check_only -output_drc $report
    set markers [regexp -all -line {^violation type:} [read [open $report]]]
    puts "eco: $markers design rule markers on the joined layout"
    if {$markers} {
        error "eco: the joined layout has $markers design rule markers"
    }
    write_db [file join $::output vdec.odb]
    write_def [file join $::output vdec.def]
}

switch $step {
    edit { edit }
    route { route_touched }
    join { join_layout }
    default { error "eco: no step '$step'" }
}

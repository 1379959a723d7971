proc cell_name {inst} {
    return "[$inst getName] ([[$inst getMaster] getName])"
}

# forwarded clock chains: from each port that the constraints give a generated clock of its own, back
# through repeaters that drive nothing else to the net after the bypass mux; each chain is returned
# from that net to the port buffer, and any other end stops the stage
proc forwarded_chains {forward_net} {
    set ports {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port]} {
                lappend ports [get_full_name $source]
            }
        }
    }
    set ports [lsort -unique $ports]

    set chains {}
    foreach port $ports {
        set bterm [$::block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "$port: the forwarded clock port is not in the layout or has no net"
        }
        set net [$bterm getNet]
        set chain_load $bterm
        set chain {}
        set inverters {}
        while {$net ne $forward_net} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                set inputs [lmap each [$net getBTerms] {expr {[$each getIoType] eq "INPUT" ? [$each getName] : [continue]}}]
                if {[llength $inputs]} {
                    error "$port: the chain ends at input port [lindex $inputs 0] on net [$net getName], not on [$forward_net getName]"
                }
                error "$port: the chain ends on net [$net getName], which nothing drives"
            }
            set inst [$driver getInst]
            if {![is_repeater $inst]} {
                error "$port: the chain ends at [cell_name $inst], which is not a repeater, on net [$net getName] rather than [$forward_net getName]"
            }
            if {$inst in $chain} {
                error "$port: the chain runs round a loop through [cell_name $inst]"
            }
            set others [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] && $iterm ne $chain_load ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
            }]
            lappend others {*}[lmap each [$net getBTerms] {expr {$each ne $chain_load ? [$each getName] : [continue]}}]
            if {[llength $others]} {
                error "$port: [cell_name $inst] on the chain also drives [join $others {, }]"
            }
            set chain [linsert $chain 0 $inst]
            if {[string match INV* [[$inst getMaster] getName]]} {
                lappend inverters $inst
            }
            set chain_load [lindex [input_of $inst] 0]
            set net [$chain_load getNet]
            if {$net eq "NULL"} {
                error "$port: the chain ends at [cell_name $inst], whose input is on no net"
            }
        }
        if {![llength $chain]} {
            error "$port: the port is on [$forward_net getName] itself, with no port buffer"
        }
        if {[llength $inverters] % 2} {
            error "$port: an odd count of inverters from [$forward_net getName] would invert the forwarded clock: [join [lmap inst $inverters {cell_name $inst}] {, }]"
        }
        puts "cts: $port through [join [lmap inst $chain {cell_name $inst}] {, }]"
        lappend chains $chain
    }

    if {[llength $chains] != $::forwarded_clock_count} {
        set found [lmap port $ports chain $chains {format "%s from %s" $port [[lindex $chain 0] getName]}]
        error "expected $::forwarded_clock_count forwarded clocks, the constraints give [llength $chains]: [join $found {, }]"
    }
    return $chains
}

# a chain to a pin beside the PLL (its port buffer below the top of the keep-out) turns beside the
# keep-out's upper corner on the pin's side, level with the middle of the halo: its first repeater stands
# there, so that neither the net after the mux nor the net down to the port buffer spans the PLL or joins
# the wires that leave the gap for the band; it takes a leaf buffer's size for the 40 um down the gap,
# which a synthesized BUFx2 drives 20 ps slower at SS
proc turn_repeater {chain forward_net pll} {
    set dbu [$::block getDbUnitsPerMicron]
    set box [$pll getBBox]
    set port_buffer [lindex $chain end]
    lassign [location $port_buffer] x y
    if {$y >= [$box yMax] + round($::pll_halo * $dbu)} {
        return ""
    }

    # the port buffer stays at its pin, so a chain of that one repeater gets a new one ahead of it
    set db [ord::get_db]
    set turn [lindex $chain 0]
    if {[llength $chain] == 1} {
        set output [lindex [lmap iterm [$port_buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set port [lindex [[$output getNet] getBTerms] 0]
        set name "[$port getName]_turn"
        set turn [odb::dbInst_create $::block [$db findMaster $::clock_turn_buffer] $name]
        set net [odb::dbNet_create $::block ${name}_clock]
        $net setSigType CLOCK
        [$turn findITerm A] connect $forward_net
        [$turn findITerm Y] connect $net
        reconnect [lindex [input_of $port_buffer] 0] $net
    } elseif {[string match INV* [[$turn getMaster] getName]]} {
        # an inverter takes an inverter of the turn buffer's drive, since the buffer would leave an odd count
        $turn swapMaster [$db findMaster $::clock_turn_inverter]
    } else {
        $turn swapMaster [$db findMaster $::clock_turn_buffer]
    }

    set core [$::block getCoreArea]
    set side [expr {$x > ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
    set edge [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
    set turn_x [expr {$edge + $side * round(($::pll_halo + $::clock_turn_clearance) * $dbu)}]
    set turn_y [expr {[$box yMax] + round($::pll_halo * $dbu / 2)}]
    $turn setLocation [expr {$turn_x - [[$turn getMaster] getWidth] / 2}] $turn_y
    $turn setPlacementStatus PLACED
    $turn setDoNotTouch 1
    puts [format "cts: %s turns at %.1f, %.1f um" [$turn getName] [expr {$turn_x / double($dbu)}] [expr {$turn_y / double($dbu)}]]
    return $turn
}

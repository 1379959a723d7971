foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# the forwarded clocks' nets, from each pin back through its repeaters to the net after the mux
set forwarded [dict create]
foreach pin {clk_out_north clk_out_south} {
    set net [[$block findBTerm $pin] getNet]
    while {$net ne "NULL"} {
        dict set forwarded [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver getName] eq "clock_forward" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
}

# spare groups, each marked by a square of 3 um on M9 over its cells, which no file keeps
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group [$inst getBBox]
    }
}
set mark [expr {round(1.5 * $dbu)}]
set mark_layer [$tech findLayer M9]
dict for {group boxes} $groups {
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]
    odb::dbObstruction_create $block $mark_layer [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]
}
# the trunk: the root net from the mux, the spine along the band and the branches to the gap taps
set trunk {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(u_clkrst\.u_core_clock_mux\.u_mux|clock_spine|clock_branch_.*)$} [[$iterm getInst] getName]]} {
            lappend trunk [$net getName]
        }
    }
}
puts "image: [dict size $groups] spare groups marked, forwarded clock nets [join [lsort [dict keys $forwarded]] {, }], trunk nets [join [lsort $trunk] {, }]"
foreach name $trunk {
    dict set forwarded $name 1
}

# the PLL's surroundings with every clock net, at four times the scale of the whole block
set box [$block getBBox]
set resolution [expr {[ord::dbu_to_microns [$box getDX]] / $::env(IMAGE_WIDTH)}]
set pll [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $pll_master ? $inst : [continue]}}] 0]
set pll_box [$pll getBBox]
set x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2.0 / $dbu}]
set span [ord::dbu_to_microns [$box getDY]]
save_image -resolution [expr {$resolution / 4}] -area [list [expr {$x - $span * 0.75}] 0 [expr {$x + $span * 0.75}] $span] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/V1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Misc/Instances/Names true} \
    -display_option {Misc/Scale\ bar true} \
    $::env(IMAGE_PLL_PNG)

# the whole block with the wires of the forwarded clocks and the trunk alone
foreach net [$block getNets] {
    if {![dict exists $forwarded [$net getName]] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Scale\ bar true} \
    $::env(IMAGE_PNG)

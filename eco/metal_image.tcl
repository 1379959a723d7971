# pictures of a metal-only ECO: the spares that its list uses marked, and the wires of the nets that
# it touched alone, over the whole block and around the groups used
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set touched [dict create]
set file [open $::env(IMAGE_TOUCHED)]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set touched $name 1
    }
}
close $file

# used spares, each marked by a square of 1 um on M9, which no file keeps
set used [dict create]
set file [open $::env(IMAGE_CONNECTIONS)]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[regexp {^spare_[0-9]+_} [lindex $words 0]]} {
        dict set used [lindex $words 0] 1
    }
}
close $file
set mark [expr {$dbu / 2}]
set layer [[ord::get_db_tech] findLayer M9]
set area {}
foreach name [dict keys $used] {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_create $block $layer [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]
    lappend area [list $x $y]
}

# the touched nets' wires alone
set kept 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
        incr kept
    } elseif {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "image: [dict size $used] spares marked, wires of $kept touched nets"

set box [$block getBBox]
set resolution [expr {[ord::dbu_to_microns [$box getDX]] / $::env(IMAGE_WIDTH)}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Scale\ bar true} \
    $::env(IMAGE_PNG)

# around the used groups, with 15 um to spare, at six times the scale
set xs [lmap point $area {lindex $point 0}]
set ys [lmap point $area {lindex $point 1}]
set margin [expr {15 * $dbu}]
set detail [list [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
    [ord::dbu_to_microns [expr {max([tcl::mathfunc::min {*}$ys] - $margin, 0)}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
    [ord::dbu_to_microns [expr {min([tcl::mathfunc::max {*}$ys] + $margin, [$box yMax])}]]]
save_image -resolution [expr {$resolution / 6}] -area $detail \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/V1 false} \
    -display_option {Misc/Scale\ bar true} \
    $::env(IMAGE_DETAIL_PNG)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# the nets that the ECO routed again keep their wires, with the south pin's own two nets; every
# other wire is left out of the picture, and the buffer that moved is marked by a square of 1.5 um
# on M5, which no file keeps
set shown [dict create]
set marked {}
set file [open $::env(IMAGE_CHANGED)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] kind name
    if {$kind in {forward leaf}} {
        dict set shown $name 1
    } elseif {$kind eq "moved"} {
        lappend marked $name
    }
}
close $file
foreach inst $marked {
    foreach iterm [[$block findInst $inst] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set shown [[$iterm getNet] getName] 1
        }
    }
}
dict set shown clk_out_south 1
foreach net [$block getNets] {
    if {![dict exists $shown [$net getName]] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set mark_layer [[ord::get_db_tech] findLayer M5]
set mark [expr {[$block getDbUnitsPerMicron] * 3 / 4}]
foreach name $marked {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_create $block $mark_layer [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]
}
puts "image: [dict size $shown] nets drawn ([join [lsort [dict keys $shown]] {, }]), [llength $marked] cells marked"

# the whole block, and the south pin's side of the PLL at three times the scale
set box [$block getBBox]
set resolution [expr {[ord::dbu_to_microns [$box getDX]] / $::env(IMAGE_WIDTH)}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Scale\ bar true} \
    $::env(IMAGE_PNG)
set center [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set height [ord::dbu_to_microns [$box getDY]]
save_image -resolution [expr {$resolution / 3}] -area [list [expr {$center - $height / 2}] 0 [expr {$center + $height / 2}] $height] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/V1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Misc/Scale\ bar true} \
    $::env(IMAGE_ZOOM_PNG)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# the ECO's cells, those that the release's layout lacks, drawn as squares of 1.5 um on M5,
# which the picture shows and no file keeps
set release [dict create]
set file [open $::env(IMAGE_RELEASE_DEF)]
set inside 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set release $name 1
    }
}
close $file
set mark_layer [[ord::get_db_tech] findLayer M5]
set mark [expr {[$block getDbUnitsPerMicron] * 3 / 4}]
set marked 0
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_create $block $mark_layer [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]
    incr marked
}
puts "image: $marked new cells marked"

set box [$block getBBox]
set resolution [expr {[ord::dbu_to_microns [$box getDX]] / $::env(IMAGE_WIDTH)}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Scale\ bar true} \
    $::env(IMAGE_PNG)

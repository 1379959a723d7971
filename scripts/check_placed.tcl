foreach lef $::env(DEF_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set core [$block getCoreArea]
set faults 0

proc fault {text} {
    puts "fault: $text"
    incr ::faults
}

# macros: fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
            && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fault "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# supplies: every power and ground pin of every instance is on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 10} {
    fault "[expr {$unconnected - 10}] more unconnected supply pins"
}

puts "[llength $macros] macros, [llength [$block getInsts]] instances, $faults faults"
if {$faults} {
    exit 1
}

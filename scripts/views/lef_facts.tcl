# The facts of the final database that its abstract must repeat, one line each, in um: the die,
# every signal pin's boxes, the supply nets' layers and their shapes on the top layer, and the
# obstructions of the keep-out.
source [file join [file dirname [info script]] .. .. flow common.tcl]

set database [expr {[info exists ::env(LEF_CHECK_DB)] ? $::env(LEF_CHECK_DB) : [file join $build_dir final lze.odb]}]
read_db $database
set block [ord::get_db_block]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $value]}
}

puts "die [microns [$block getDieArea]]"

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [microns $box]"
        }
    }
}

# supply shapes
# The top supply layer is where the chip's grid meets the block, so its straps are compared
# shape by shape. Lower layers are compared by name only.
set shapes {}
set top_level 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set layer [$wire getTechLayer]
                dict lappend shapes [$net getName] [list [$layer getName] [microns $wire]]
                set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            }
        }
    }
    puts "supply [$net getName] [$net getSigType]"
}
dict for {net boxes} $shapes {
    set layers {}
    foreach box $boxes {
        lassign $box layer rectangle
        dict set layers $layer 1
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] == $top_level} {
            puts "supply_shape $net $layer $rectangle"
        }
    }
    puts "supply_layers $net [lsort -dictionary [dict keys $layers]]"
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
        puts "keepout [$layer getName] [microns $box]"
    }
}

set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
puts "routing_layers $routing"

read_db $::env(CONGESTION_DB)

set prefix $::env(CONGESTION_PREFIX)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# die and macro outlines in um
set channel [open ${prefix}_outlines.csv w]
puts $channel "kind,name,x0,y0,x1,y1"
set die [$block getDieArea]
puts $channel [join [list die [$block getName] \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] ,]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $channel [join [list macro [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] ,]
}
close $channel

# stored global route
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "congestion map: the database holds no GCell grid, so it was not routed globally"
    exit 1
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

# Layers that global_route left without capacity (M1, M8 and M9 here) are left out.
set layers {All}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0} {
        continue
    }
    set routed 0
    for {set x 0} {$x < $columns && !$routed} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            if {[$grid getCapacity $layer $x $y] > 0} {
                set routed 1
                break
            }
        }
    }
    if {$routed} {
        lappend layers [$layer getName]
    }
}
if {[llength $layers] == 1} {
    puts "congestion map: the GCell grid holds no routing capacity"
    exit 1
}

# one map for the worse direction, then one a layer
# The heat map reads the usage and capacity that the last global_route stored in the GCell grid.
# The map is rebuilt after every setting, because a dump otherwise repeats the previous one.
foreach layer $layers {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing Type Congestion
    gui::set_heatmap Routing rebuild
    if {[catch {gui::dump_heatmap Routing ${prefix}_$layer.csv} message]} {
        puts "congestion map: $layer: $message"
        exit 1
    }
}
exit

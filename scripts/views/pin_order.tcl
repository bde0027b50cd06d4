# One line a pin, counter-clockwise from the southwest corner: the south edge west to east, the
# east edge south to north, the north edge east to west and the west edge north to south. Each
# pin has its direction, edge, layer and the centre of its shape in um.
proc write_pin_order {path} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set distances [list [expr {$y - [$die yMin]}] [expr {[$die xMax] - $x}] [expr {[$die yMax] - $y}] [expr {$x - [$die xMin]}]]
                set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
                set along [lindex [list $x $y [expr {-$x}] [expr {-$y}]] $edge]
                lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                    [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
    }
    set channel [open $path w]
    puts $channel "pin,direction,edge,layer,x_um,y_um"
    foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
        lassign $pin edge along name direction layer x y
        puts $channel [join [list $name $direction [lindex {south east north west} $edge] $layer $x $y] ,]
    }
    close $channel
    return [llength $pins]
}

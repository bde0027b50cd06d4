# One line a spare cell, by group and then west to east: the group, the cell's kind and master,
# its lower-left corner in um, its orientation, the group's tie net and, for a cell that a fix has
# taken, the net that it drives.
proc write_spare_list {path} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_(?:[a-z]+[0-9]+_)?x[0-9]+_y[0-9]+)_([a-z0-9_]+)$} $name -> group kind]} {
            continue
        }
        lassign [$inst getLocation] x y
        set drives ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $kind ne "tielo"} {
                set drives [[$iterm getNet] getName]
            }
        }
        lappend cells [list $group $x $kind [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] [$inst getOrient] $drives]
    }
    set channel [open $path w]
    puts $channel "group,kind,master,x_um,y_um,orient,tie_net,used_for"
    foreach cell [lsort -index 0 [lsort -integer -index 1 $cells]] {
        lassign $cell group x kind master x_um y_um orient drives
        puts $channel [join [list $group $kind $master $x_um $y_um $orient ${group}_low $drives] ,]
    }
    close $channel
    return [llength $cells]
}

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares_plan.tcl]

read_db [file join $build_dir place_global.odb]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
    global micron
    return [expr {round($value * $micron)}]
}

# group size
set group_width 0
foreach {kind name} $spare_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    set spare_master($kind) $master
    incr group_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# rows and what is already fixed in them
# Spares are placed after global placement, so only macros with their halos, taps, endcaps and
# placement blockages are fixed here. The standard cells move round the spares when they are
# legalised.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
proc add_obstacle {xlo ylo xhi yhi} {
    global obstacles row_height
    for {set y [expr {$ylo - $ylo % $row_height}]} {$y < $yhi} {incr y $row_height} {
        lappend obstacles($y) [list $xlo $xhi]
    }
}
array set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set xlo [$box xMin]
    set ylo [$box yMin]
    set xhi [$box xMax]
    set yhi [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set xlo [expr {$xlo - [$halo xMin]}]
        set ylo [expr {$ylo - [$halo yMin]}]
        set xhi [expr {$xhi + [$halo xMax]}]
        set yhi [expr {$yhi + [$halo yMax]}]
    }
    add_obstacle $xlo $ylo $xhi $yhi
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# nearest free run of sites
# Returns {x y orient distance} for the run whose centre is nearest the target and within
# reach, or an empty list.
proc free_run {target_x target_y reach} {
    global rows obstacles group_width row_height
    set best {}
    foreach row $rows {
        lassign $row row_xlo row_y row_xhi site_width orient
        set dy [expr {$row_y + $row_height / 2 - $target_y}]
        if {abs($dy) > $reach || $row_xhi - $row_xlo < $group_width} {
            continue
        }
        set blocked [expr {[info exists obstacles($row_y)] ? [lsort -integer -index 0 $obstacles($row_y)] : {}}]
        set start $row_xlo
        foreach span [concat $blocked [list [list $row_xhi $row_xhi]]] {
            lassign $span block_lo block_hi
            set end [expr {min($block_lo, $row_xhi)}]
            if {$end - $start >= $group_width} {
                set wanted [expr {$target_x - $group_width / 2}]
                set x [expr {max($start, min($wanted, $end - $group_width))}]
                set x [expr {$row_xlo + (($x - $row_xlo + $site_width - 1) / $site_width) * $site_width}]
                if {$x + $group_width <= $end} {
                    set dx [expr {$x + $group_width / 2 - $target_x}]
                    set distance [expr {hypot($dx, $dy)}]
                    if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 3])} {
                        set best [list $x $row_y $orient $distance]
                    }
                }
            }
            set start [expr {max($start, $block_hi)}]
        }
    }
    return $best
}

# one group: its cells abut in one row and every input is held by the group's own tie cell
proc place_group {prefix x y orient} {
    global block spare_cells spare_master spare_tie micron row_height
    set name [format "%s_x%d_y%d" $prefix [expr {$x / $micron}] [expr {$y / $micron}]]
    if {[$block findInst ${name}_$spare_tie] ne "NULL"} {
        error "two spare groups named $name"
    }
    set tie_net [odb::dbNet_create $block ${name}_low]
    $tie_net setSigType SIGNAL
    set start $x
    foreach {kind master_name} $spare_cells {
        set master $spare_master($kind)
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            if {$kind eq $spare_tie && [$iterm isOutputSignal]} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        incr x [$master getWidth]
    }
    add_obstacle $start $y $x [expr {$y + $row_height}]
    return $name
}

# grid groups
# A group lands on the free run of sites nearest its grid point. A point with no run within
# reach lies under a macro, its halo or the keep-out and gets no group.
set core [$block getCoreArea]
set grid_groups 0
set skipped 0
for {set grid_y [um $spare_offset]} {$grid_y < [$core yMax]} {set grid_y [expr {$grid_y + [um $spare_pitch]}]} {
    for {set grid_x [um $spare_offset]} {$grid_x < [$core xMax]} {set grid_x [expr {$grid_x + [um $spare_pitch]}]} {
        set run [free_run $grid_x $grid_y [um $spare_reach]]
        if {$run eq {}} {
            incr skipped
            continue
        }
        lassign $run x y orient
        puts "spare group [place_group spare $x $y $orient] for grid point ([expr {$grid_x / $micron}], [expr {$grid_y / $micron}])"
        incr grid_groups
    }
}

# unit groups
# Each unit's groups go to the free runs nearest the mean place of its registers. Global
# placement moved the selector's registers by about 60 um from where the scan stage had them
# (run clean-5), so the spares follow it.
set unit_groups 0
foreach {unit pattern} $spare_units {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![string match $pattern $name] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set excluded 0
        foreach exclude $spare_unit_exclude {
            if {[string match $exclude $name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            continue
        }
        set box [$inst getBBox]
        incr count
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$count == 0} {
        error "no registers of $unit match $pattern"
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    for {set group 0} {$group < $spare_unit_groups} {incr group} {
        set run [free_run $centre_x $centre_y [um [expr {2 * $spare_pitch}]]]
        if {$run eq {}} {
            error "no free run near the registers of $unit"
        }
        lassign $run x y orient
        puts "spare group [place_group spare_$unit$group $x $y $orient] for $count registers of $unit around ([expr {$centre_x / $micron}], [expr {$centre_y / $micron}])"
        incr unit_groups
    }
}

if {$grid_groups != [dict get $spare_groups_planned grid] || $unit_groups != [dict get $spare_groups_planned unit]} {
    error "placed $grid_groups grid and $unit_groups unit groups, planned $spare_groups_planned"
}

# supplies first, since a cell that is kept from every repair can't be connected any more
global_connect

set spare_count 0
set spare_area 0
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_count
        set master [$inst getMaster]
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
puts [format "spares: %d grid groups, %d unit groups, %d grid points without a group, %d cells of %.1f um2" \
    $grid_groups $unit_groups $skipped $spare_count [expr {double($spare_area) / $micron / $micron}]]
save_stage spares

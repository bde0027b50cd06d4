source [file join [file dirname [info script]] .. .. flow spares_plan.tcl]

set failures 0
proc fail {message} {
    global failures
    incr failures
    if {$failures <= 40} {
        puts "FAIL $message"
    }
}

proc clean {name} {
    return [string map {\\ ""} $name]
}

# the plan: every spare cell as the spare stage placed it
set plan_db [odb::dbDatabase_create]
odb::read_db $plan_db $::env(CHECK_PLAN)
set plan_block [[$plan_db getChip] getBlock]
set micron [$plan_block getDbUnitsPerMicron]
set planned {}
foreach inst [$plan_block getInsts] {
    set name [clean [$inst getName]]
    if {[string match spare_* $name]} {
        dict set planned $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
odb::dbDatabase_destroy $plan_db

# groups and their mix
set kinds [dict keys $spare_cells]
set groups {}
dict for {name entry} $planned {
    if {![regexp {^(spare_(?:([a-z]+)[0-9]+_)?x[0-9]+_y[0-9]+)_([a-z0-9_]+)$} $name -> group unit kind] || $kind ni $kinds} {
        fail "$name is not named as a spare group's cell"
        continue
    }
    dict lappend groups $group $kind
    if {[lindex $entry 0] ne [dict get $spare_cells $kind]} {
        fail "$name is a [lindex $entry 0] in the plan, not a [dict get $spare_cells $kind]"
    }
}
set grid_groups 0
set unit_groups 0
dict for {group found} $groups {
    if {[lsort $found] ne [lsort $kinds]} {
        fail "$group holds [lsort $found], not the planned mix"
    }
    if {[regexp {^spare_x} $group]} {
        incr grid_groups
    } else {
        incr unit_groups
    }
}
if {$grid_groups != [dict get $spare_groups_planned grid] || $unit_groups != [dict get $spare_groups_planned unit]} {
    fail "the plan holds $grid_groups grid and $unit_groups unit groups, not [dict get $spare_groups_planned grid] and [dict get $spare_groups_planned unit]"
}

# spares that a metal fix uses: every spare_* instance that its edits name
set listed {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    set channel [open $::env(CHECK_USED)]
    foreach line [split [read $channel] "\n"] {
        set words [split [string trim [lindex [split $line #] 0]]]
        if {[string match spare_* [lindex $words 0]]} {
            dict set listed [lindex $words 0] 1
        }
    }
    close $channel
    if {[dict size $listed] == 0} {
        fail "$::env(CHECK_USED) names no spare cell"
    }
    foreach name [dict keys $listed] {
        if {![dict exists $planned $name]} {
            fail "$name is listed as used but is not in the plan"
        }
    }
}

# the database under check
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set spare_area 0
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr cell_area $area
    set name [clean [$inst getName]]
    if {[string match spare_* $name]} {
        incr spare_area $area
        if {![dict exists $planned $name]} {
            fail "$name is not in the plan"
        }
    }
}

# each planned cell: placed as planned, kept from repair, inputs on its own tie, outputs open
dict for {name entry} $planned {
    lassign $entry master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is missing"
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[lindex $now 0] ne $master} {
        fail "$name is a [lindex $now 0], planned as a $master"
    }
    if {[lrange $now 1 3] ne [list $x $y $orient]} {
        fail [format "%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name \
            [expr {double($x) / $micron}] [expr {double($y) / $micron}] $orient \
            [expr {double([lindex $now 1]) / $micron}] [expr {double([lindex $now 2]) / $micron}] [lindex $now 3]]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {![$inst isDoNotTouch]} {
        fail "$name is open to repair"
    }
    regexp {^(spare_(?:[a-z]+[0-9]+_)?x[0-9]+_y[0-9]+)_([a-z0-9_]+)$} $name -> group kind
    set tie_net_name ${group}_low

    # a used spare takes at least one input off its tie and drives logic
    if {[dict exists $listed $name]} {
        set inputs 0
        set tied 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                incr inputs
                if {$net ne "NULL" && [clean [$net getName]] eq $tie_net_name} {
                    incr tied
                }
            } elseif {$net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {$kind eq $spare_tie || $kind eq "flop"} {
            fail "$name is listed as used, but the fix uses combinational spares only"
        } elseif {$inputs > 0 && $tied == $inputs} {
            fail "$name is listed as used but is still tied by $tie_net_name"
        } elseif {$loads == 0} {
            fail "$name is listed as used but drives nothing"
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "none" : [clean [$net getName]]}]
        if {$kind eq $spare_tie} {
            if {$net_name ne $tie_net_name} {
                fail "$name pin $pin drives $net_name, not $tie_net_name"
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net_name ne $tie_net_name} {
                fail "$name pin $pin is on $net_name, not tied by $tie_net_name"
            }
        } elseif {$net ne "NULL"} {
            fail "$name pin $pin is connected to $net_name"
        }
    }
}

# each tie net holds its own group's pins and nothing else
dict for {group found} $groups {
    set net [$block findNet ${group}_low]
    if {$net eq "NULL"} {
        fail "${group}_low is missing"
        continue
    }
    if {![$net isDoNotTouch]} {
        fail "${group}_low is open to repair"
    }
    if {[llength [$net getBTerms]] > 0} {
        fail "${group}_low reaches a port"
    }
    foreach iterm [$net getITerms] {
        set owner [clean [[$iterm getInst] getName]]
        if {![string match ${group}_* $owner]} {
            fail "${group}_low reaches $owner pin [[$iterm getMTerm] getName]"
        }
    }
}

# the grid
# Each grid group's centre lies within reach of its own point of the grid, one group a point.
set pitch [expr {round($spare_pitch * $micron)}]
set offset [expr {round($spare_offset * $micron)}]
set reach [expr {$spare_reach * $micron}]
set points {}
dict for {group found} $groups {
    if {![regexp {^spare_x} $group]} {
        continue
    }
    set xs {}
    set ys {}
    foreach kind $kinds {
        set entry [dict get $planned ${group}_$kind]
        set master [[ord::get_db] findMaster [lindex $entry 0]]
        lappend xs [lindex $entry 1] [expr {[lindex $entry 1] + [$master getWidth]}]
        lappend ys [lindex $entry 2] [expr {[lindex $entry 2] + [$master getHeight]}]
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set point_x [expr {$offset + round(($centre_x - $offset) / $pitch) * $pitch}]
    set point_y [expr {$offset + round(($centre_y - $offset) / $pitch) * $pitch}]
    set distance [expr {hypot($centre_x - $point_x, $centre_y - $point_y)}]
    if {$distance > $reach + 1} {
        fail [format "%s lies %.2f um from its grid point (%.0f, %.0f), more than %.1f um" $group \
            [expr {$distance / $micron}] [expr {double($point_x) / $micron}] [expr {double($point_y) / $micron}] $spare_reach]
    }
    if {[dict exists $points "$point_x $point_y"]} {
        fail "$group and [dict get $points "$point_x $point_y"] share the grid point"
    }
    dict set points "$point_x $point_y" $group
}

# reach of the groups
# Row sites every 2 um, each to the centre of the nearest group that is in place. Every site
# must lie within one pitch of a group.
set centres {}
dict for {group found} $groups {
    set inst [$block findInst ${group}_$spare_tie]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
set step [expr {2 * $micron}]
set farthest 0.0
set farthest_site {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set near {}
    foreach centre $centres {
        lappend near [list [lindex $centre 0] [expr {abs([lindex $centre 1] - $y)}]]
    }
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        set nearest Inf
        foreach entry $near {
            set distance [expr {hypot($x - [lindex $entry 0], [lindex $entry 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_site [list $x $y]
        }
    }
}
if {$farthest > $spare_pitch * $micron} {
    fail [format "the site at (%.1f, %.1f) lies %.1f um from the nearest spare group, more than %.1f um" \
        [expr {[lindex $farthest_site 0] / $micron}] [expr {[lindex $farthest_site 1] / $micron}] \
        [expr {$farthest / $micron}] $spare_pitch]
}

set square [expr {double($micron) * $micron}]
puts [format "groups %d grid %d unit %d cells %d used %d spare_area %.1f cell_area %.1f farthest %.1f failures %d" \
    [dict size $groups] $grid_groups $unit_groups [dict size $planned] [dict size $listed] [expr {$spare_area / $square}] \
    [expr {$cell_area / $square}] [expr {$farthest / $micron}] $failures]

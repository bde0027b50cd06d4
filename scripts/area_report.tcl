# Areas of a database for the records: standard cells with taps (fill and decap left out), macros,
# the core less the keep-out and utilization by the specification's definition, and the square
# core and die that 53% utilization at an aspect of 1.5 to 1 would give with the current margins.
# usage: AREA_DB=build/flow/final/lze.odb openroad -exit scripts/area_report.tcl
source [file join [file dirname [info script]] .. flow common.tcl]
set database [expr {[info exists ::env(AREA_DB)] ? $::env(AREA_DB) : [file join $build_dir final lze.odb]}]
if {![file exists $database]} {
    puts "area report: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
proc um2 {box} {
    return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cells 0.0
set taps 0.0
set macros 0.0
set fill 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        set fill [expr {$fill + $area}]
    } elseif {[regexp {^TAPCELL} $name]} {
        set taps [expr {$taps + $area}]
    } else {
        set cells [expr {$cells + $area}]
        incr count
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]
set core_w [ord::dbu_to_microns [$core dx]]
set core_h [ord::dbu_to_microns [$core dy]]
set keepout [expr {30.0 * 30.0 - ($die_w - [ord::dbu_to_microns [$core xMax]]) * 30.0 - ($die_h - [ord::dbu_to_microns [$core yMax]]) * 30.0 + ($die_w - [ord::dbu_to_microns [$core xMax]]) * ($die_h - [ord::dbu_to_microns [$core yMax]])}]
set free [expr {$core_w * $core_h - $keepout}]
set used [expr {$cells + $taps + $macros}]
puts [format "database %s" $database]
puts [format "standard cells %d, %.1f um2; taps %.1f um2; cells with taps %.1f um2" $count $cells $taps [expr {$cells + $taps}]]
puts [format "macros %.1f um2; fill and decap %.1f um2 (left out)" $macros $fill]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, core less keep-out %.1f um2" $die_w $die_h $core_w $core_h $free]
puts [format "utilization %.1f%% (cells, taps and macros over the core less the keep-out)" [expr {100.0 * $used / $free}]]
# 53% at 1.5:1: core area = used / 0.53 + keep-out share, with the present die-to-core margins
set target [expr {$used / 0.53 + $keepout}]
set target_h [expr {sqrt($target / 1.5)}]
set target_w [expr {1.5 * $target_h}]
puts [format "at 53%% and 1.5:1: core %.1f x %.1f um, die %.1f x %.1f um" $target_w $target_h \
    [expr {$target_w + $die_w - $core_w}] [expr {$target_h + $die_h - $core_h}]]

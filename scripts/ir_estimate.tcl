source [file join [file dirname [info script]] .. flow common.tcl]

read_timing_views slow
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : [file join $build_dir pdn.odb]}]
set output_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : $build_dir}]
read_db $database
source [file join $platform_dir setRC.tcl]

# The platform gives M8 and M9 no resistance. Sign-off takes 0.401 ohm a square for both, which is
# 10 ohm/um at their 0.04 um width, above the extraction rules' 8.4 and 8.9.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# load
# The load is a power times the factor of 1.25: IR_POWER_MW when given (the larger of the workload's
# and shift's power), else the plan's upper estimate of 80 mW. Each memory draws its own figure and
# the cells share the rest by area.
set load_factor 1.25
set estimate_mw [expr {[info exists ::env(IR_POWER_MW)] ? $::env(IR_POWER_MW) : 80.0}]
set memory_mw {fakeram_256x64 1.5 fakeregfile_64x64 1.5 fakeram7_2048x39 2.5 fakeram7_256x256 4.0}

set block [ord::get_db_block]

# PSM takes a tie cell's output net into the rail and shows a false hotspot of over 40% at the
# cell, so the estimate leaves the two tie cells out. They draw no current, and nothing is saved.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        odb::dbInst_destroy $inst
    }
}

set memories_mw 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set memories_mw [expr {$memories_mw + [dict get $memory_mw [$master getName]]}]
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set cells_mw [expr {$estimate_mw - $memories_mw}]
set total_mw [expr {$load_factor * $estimate_mw}]
puts [format "IR load %.1f mW: memories %.1f mW, cells %.1f mW, factor %.2f" $total_mw $memories_mw $cells_mw $load_factor]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set power_mw [dict get $memory_mw [$master getName]]
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        set power_mw [expr {$cells_mw * [$master getWidth] * [$master getHeight] / $cell_area}]
    } else {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_factor * $power_mw * 1e-3}]
}

# Before placement the cells are spread evenly along the free rows, so that their share of the
# load has the density that the plan assumes.
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        lappend unplaced $inst
    }
}
if {[llength $unplaced]} {
    set row_length 0
    foreach row [$block getRows] {
        set row_length [expr {$row_length + [[$row getBBox] dx]}]
    }
    set step [expr {double($row_length) / [llength $unplaced]}]
    set position 0.0
    set index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        while {$index < [llength $unplaced] && $position < [$box dx]} {
            set inst [lindex $unplaced $index]
            set site_width [[$row getSite] getWidth]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {[$box xMin] + int($position / $site_width) * $site_width}] [$box yMin]
            $inst setPlacementStatus PLACED
            set position [expr {$position + $step}]
            incr index
        }
        set position [expr {$position - [$box dx]}]
    }
}

# bumps
set supply 0.63
# A 50 um array from 25 um off the southwest corner, alternating VDD and VSS, each bump feeding
# its rail over a 20 um pad.
set bump_pitch 50.0
set bump_start 25.0
set pad_size 20.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
foreach net {VDD VSS} {
    set sources($net) [open [file join $output_dir ir_$net.loc] w]
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                lappend straps($net) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
            }
        }
    }
}
for {set column 0} {$bump_start + $column * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {$bump_start + $row * $bump_pitch < $die_height} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$bump_start + $column * $bump_pitch}]
        set bump_y [expr {$bump_start + $row * $bump_pitch}]
        set reached 0
        foreach strap $straps($net) {
            lassign $strap x_low y_low x_high y_high
            if {$x_high > $bump_x - $pad_size / 2 && $x_low < $bump_x + $pad_size / 2 && $y_high > $bump_y - $pad_size / 2 && $y_low < $bump_y + $pad_size / 2} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            puts "bump at $bump_x $bump_y ($net) meets no strap of its rail and feeds nothing"
            continue
        }
        set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
        puts $sources($net) [format "%.3f, %.3f, %.1f, %.2f" $bump_x $bump_y $pad_size $voltage]
    }
}
foreach net {VDD VSS} {
    close $sources($net)
}

# drop per rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    set voltages [file join $output_dir ir_$net.voltage.csv]
    analyze_power_grid -net $net -corner slow -vsrc [file join $output_dir ir_$net.loc] -voltage_file $voltages

    set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst 0.0
    set sum 0.0
    set count 0
    set over 0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $nominal)}]
        set worst [expr {max($worst, $drop)}]
        set sum [expr {$sum + $drop}]
        incr count
        if {$drop > 0.03 * $supply} {
            incr over
        }
    }
    close $file
    puts [format "rail %s: worst %.1f mV (%.2f%%), mean %.1f mV, %d of %d cell pins over 3%%" \
        $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] [expr {1000 * $sum / $count}] $over $count]
}

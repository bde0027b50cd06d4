proc picoseconds {seconds} {
    return [format "%.1f" [expr {$seconds * 1e12}]]
}

proc report_corner_slack {label} {
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        puts "slack $label, $name: setup WNS [picoseconds [sta::worst_slack_scene $scene max]] ps\
            TNS [picoseconds [sta::total_negative_slack_scene_cmd $scene max]] ps,\
            hold WNS [picoseconds [sta::worst_slack_scene $scene min]] ps\
            TNS [picoseconds [sta::total_negative_slack_scene_cmd $scene min]] ps"
    }
}

# {port pin}: the SI pin that each scan input reaches through buffers and delay cells, found in the
# database. Paths are then searched to those pins, since a search from the ports, whose delays count
# from a reference pin, did not end within ten minutes.
proc scan_input_loads {} {
    set block [ord::get_db_block]
    set found {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set nets [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        set pins {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                } else {
                    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                    if {[llength $pin] != 1} {
                        error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
                    }
                    lappend pins $pin
                }
            }
        }
        if {[llength $pins] != 1} {
            error "scan_in\[$chain\] reaches [llength $pins] pins, not one"
        }
        dict set found "scan_in\[$chain\]" [lindex $pins 0]
    }
    return $found
}

# Worst hold slack of the paths from the scan inputs, which the flow SDC times against each group's
# forwarded phase clock at its scan_phase_clk pin, in each scene.
proc report_scan_input_hold {label} {
    set loads [scan_input_loads]
    foreach name [sta::scenes] {
        set worst ""
        foreach path [find_timing_paths -path_delay min -to [dict values $loads] -scenes $name -group_path_count 64 \
                          -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            error "no hold path to the scan inputs' loads in scene $name"
        }
        puts "scan input hold $label, $name: worst [format %.1f [lindex $worst 0]] ps, [lindex $worst 1] to [lindex $worst 2]"
    }
}

# Hold buffers by the kind of pin that they feed, and their share of the cell area.
proc report_hold_buffers {} {
    set block [ord::get_db_block]
    set counts {scan_in 0 data 0 macro 0 other 0}
    set hold_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set hold_area [expr {$hold_area + $area}]
        set output [$inst findITerm Y]
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output || ![$iterm isInputSignal] || [string match hold* [[$iterm getInst] getName]]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict incr counts macro
            } elseif {$pin eq "SI"} {
                dict incr counts scan_in
            } elseif {$pin eq "D"} {
                dict incr counts data
            } else {
                dict incr counts other
            }
        }
    }
    puts [format "hold buffers: %.1f um2, %.2f%% of the cell area; loads on scan-in %d, data %d, macro %d, other %d" \
        $hold_area [expr {100.0 * $hold_area / $cell_area}] \
        [dict get $counts scan_in] [dict get $counts data] [dict get $counts macro] [dict get $counts other]]
}

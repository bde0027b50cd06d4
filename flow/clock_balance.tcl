# Clock latency balancing between the group muxes and behind the clock gates
#
# The tree builder balances the tree below each group mux and each clock gate on its own, on
# estimated clock wires. On the tree of run cts-3 the four groups' mean arrivals lay within 34 ps
# of each other on that estimate, but on global-route parasitics one group's trunk came out about
# 120 ps later than another's. Groups share the logic of every unit, since scan assigns flops to
# groups by place, so such an offset lands on many paths. This step measures the functional
# clock's arrival at every register, with test_mode and scan_en held low, on the parasitics that
# the caller names, and puts a chain of the tree's buffers ahead of each gate's clock pin and
# each group mux's functional input that arrives early.

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# registers below a net, through the tree's buffers and inverters only
proc registers_below {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach name $pins {
        set arrival [clock_arrival [get_pins $name]]
        if {$arrival eq "" || $arrival > 1e6 || $arrival < -1e6} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$total / $count}]
}

# one buffer ahead of a load pin, placed at the pin
set ::clock_balance_count 0

# A chain of buffers ahead of a load pin, made in the database, at the pin's cell. The resizer's
# insert_buffer crashed in the legaliser on global-route parasitics (run route-3), so the chain is
# built by hand and legalised by the caller.
proc delay_ahead {iterm count cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set box [[$iterm getInst] getBBox]
    for {set i 0} {$i < $count} {incr i} {
        set name clock_balance_$::clock_balance_count
        incr ::clock_balance_count
        set source [$iterm getNet]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
}

proc balance_clock {buffer_cell step_ps tolerance_ps estimate} {
    set block [ord::get_db_block]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    estimate_parasitics $estimate

    # Each gate is brought to the mean of its group's free registers, and then each group, with its
    # gated registers counted at their new arrival, to the latest group. All is measured once on the
    # parasitics that the caller names, and inserted after.
    set insertions {}
    set group_means {}
    for {set group 0} {$group < 4} {incr group} {
        set mux [$block findInst u_test_clocks.u_group_mux$group.u_mode_select]
        set root [[$mux findITerm Y] getNet]
        set free [registers_below $root]
        set free_mean [mean_arrival $free]
        set total [expr {$free_mean * [llength $free]}]
        set count [llength $free]
        puts [format "group %d: %d free registers, mean clk arrival %.1f ps" $group [llength $free] $free_mean]
        foreach name [registers_below_gate_roots $root] {
            foreach iterm [[$block findNet $name] getITerms] {
                set gate [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
                    continue
                }
                set output [[$gate findITerm GCLK] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                set below [registers_below $output]
                set gate_mean [mean_arrival $below]
                if {$gate_mean eq ""} {
                    continue
                }
                set early [expr {$free_mean - $gate_mean}]
                set buffers [expr {$early > $tolerance_ps ? int(round($early / $step_ps)) : 0}]
                puts [format "  gate %s: %d registers, mean %.1f ps, %.1f ps early, %d buffers" \
                    [$gate getName] [llength $below] $gate_mean $early $buffers]
                if {$buffers > 0} {
                    lappend insertions [list [$gate findITerm CLK] $buffers]
                }
                set total [expr {$total + ($gate_mean + $buffers * $step_ps) * [llength $below]}]
                incr count [llength $below]
            }
        }
        dict set group_means $group [expr {$total / $count}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $group_means]]
    for {set group 0} {$group < 4} {incr group} {
        set early [expr {$latest - [dict get $group_means $group]}]
        set buffers [expr {$early > $tolerance_ps ? int(round($early / $step_ps)) : 0}]
        puts [format "group %d: mean %.1f ps with its gates balanced, %.1f ps early, %d buffers" \
            $group [dict get $group_means $group] $early $buffers]
        if {$buffers > 0} {
            set mux [$block findInst u_test_clocks.u_group_mux$group.u_mode_select]
            lappend insertions [list [$mux findITerm B1] $buffers]
        }
    }
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    return $insertions
}

proc apply_clock_balance {insertions buffer_cell} {
    set inserted 0
    foreach entry $insertions {
        lassign $entry iterm buffers
        delay_ahead $iterm $buffers $buffer_cell
        incr inserted $buffers
    }
    puts "clock balance: $inserted buffers inserted"
}

# nets of the tree below a root, through buffers and inverters
proc registers_below_gate_roots {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

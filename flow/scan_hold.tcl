# Hold delay on the scan inputs
# In shift each scan_in counts from its group's forwarded phase clock, tclk_phase<g>_out, at the
# scan_phase_clk[g] pin. That edge leaves the block 400 to 480 ps at SS before the group's registers
# are clocked, so the path from scan_in to the SI pin of its chain's first flop needs about that
# much delay. The flow's hold repair buffers it only part of the way (run dev-2: -307.7 ps at SS
# left after it), so delay cells go ahead of the SI pin, one a round on every scan input that
# misses the margin in some scene, until each meets it. The delay cells are the kit's HB4xp67,
# which the platform bars from repair, and the hold buffer check counts them.

# {port {worst_slack pin {scene slack ...}}}: the hold slack at the SI pin that each scan input
# reaches, in each scene, in ps
proc scan_input_holds {} {
    set loads [scan_input_loads]
    set ports {}
    dict for {port pin} $loads {
        dict set ports [get_full_name $pin] $port
    }
    set found {}
    foreach name [sta::scenes] {
        foreach path [find_timing_paths -path_delay min -to [dict values $loads] -scenes $name \
                          -group_path_count 64 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set port [dict get $ports [get_full_name $pin]]
            set slack [get_property $path slack]
            if {![dict exists $found $port]} {
                dict set found $port [list $slack $pin {}]
            }
            lassign [dict get $found $port] worst held slacks
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
            dict set found $port [list [expr {min($worst, $slack)}] $held $slacks]
        }
    }
    foreach port [dict keys $loads] {
        if {![dict exists $found $port]} {
            error "no hold path to the load of $port"
        }
    }
    return $found
}

# A chain of count delay cells ahead of a load pin, at the pin's place, made in the database, since
# insert_buffer took minutes a cell here. Detailed placement legalises them later.
proc put_delay_cells {iterm master count label} {
    set block [ord::get_db_block]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$iterm getNet]
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master scan_hold_${label}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block scan_hold_net_${label}_$index]
        [$inst findITerm Y] connect $net
    }
    $iterm disconnect
    $iterm connect $net
}

# The first round puts one delay cell on every short input and so measures a cell's delay on
# that path in each scene. Each later round puts on as many as the largest shortfall over the
# scenes needs at that delay, and the loop ends when every input meets the margin.
proc repair_scan_input_hold {margin_ps max_rounds} {
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    set added 0
    set before {}
    set step {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set short {}
        set holds [scan_input_holds]
        foreach name [dict keys $holds] {
            set port $name
            lassign [dict get $holds $name] slack pin slacks
            if {[dict exists $before $name] && [dict get $step $name] > 0} {
                set count [dict get $step $name]
                dict for {scene value} $slacks {
                    set delay [expr {($value - [dict get $before $name $scene]) / $count}]
                    dict set delays $name $scene $delay
                }
            }
            dict set before $name $slacks
            dict set step $name 0
            if {$slack < $margin_ps} {
                set count 1
                if {[info exists delays] && [dict exists $delays $name]} {
                    dict for {scene value} $slacks {
                        set delay [dict get $delays $name $scene]
                        if {$value < $margin_ps && $delay > 1.0} {
                            set count [expr {max($count, int(ceil(($margin_ps - $value) / $delay)))}]
                        }
                    }
                }
                set count [expr {min($count, 12)}]
                dict set step $name $count
                lappend short [list $port $pin $slack $count]
            }
        }
        if {![llength $short]} {
            break
        }
        foreach entry $short {
            lassign $entry port pin slack count
            regexp {\[([0-9]+)\]} $port -> chain
            put_delay_cells [sta::sta_to_db_pin $pin] $master $count ${chain}_$round
            incr added $count
        }
        estimate_parasitics -placement
        puts [format "scan input hold round %d: %d inputs short of %.0f ps, worst %.1f ps, %d delay cells put on" \
            $round [llength $short] $margin_ps [tcl::mathfunc::min {*}[lmap entry $short {lindex $entry 2}]] \
            [tcl::mathop::+ {*}[lmap entry $short {lindex $entry 3}]]]
    }
    set holds [scan_input_holds]
    dict for {port entry} $holds {
        lassign $entry slack pin
        if {$slack < $margin_ps} {
            error [format "%s misses the hold margin by %.1f ps after %d rounds" $port \
                [expr {$margin_ps - $slack}] $max_rounds]
        }
    }
    puts "scan input hold: $added delay cells"
}

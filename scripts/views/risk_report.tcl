# The known risks of the specification on the final database at SS in func, with its extracted
# parasitics and the sign-off constraints: the slack of the range coder's two-cycle loop, of the
# chain walk's one-cycle loop and of the history broadcast to the lanes; the delay cells and hold
# buffers that hold repair put on scan-in paths, with a check that none of them reaches a functional
# input or lies on a failing func setup path; and the SLVT share by unit.
# usage: [RISK_DB=database] [RISK_SPEF=parasitics] openroad -exit scripts/views/risk_report.tcl
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set database [expr {[info exists ::env(RISK_DB)] ? $::env(RISK_DB) : [file join $build_dir final lze.odb]}]
set spef [expr {[info exists ::env(RISK_SPEF)] ? $::env(RISK_SPEF) : [file join $build_dir views lze_slow.spef]}]
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "risk report: FAIL, no $file"
        exit 1
    }
}
read_corner_libraries slow
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc [file join $project_root constraints lze_func.sdc]
set block [ord::get_db_block]

# loops
proc report_loop {label arguments} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
    if {![llength $ends]} {
        error "risk report: no path for $label"
    }
    set end [lindex $ends 0]
    puts [format "loop %s: slack %.1f ps, %s to %s" $label [expr {[$end slack] * 1e12}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks -path_delay max -group_path_count 1 {*}$arguments -fields {fanout cap slew} -digits 1
}

set coder u_coder.u_range_coder
report_loop "range coder, split of the range" [list -to [get_pins "$coder.bound_sum*/D $coder.bound_carry*/D"]]
report_loop "range coder, update of low and range" [list -to [get_pins "$coder.low*/D $coder.range*/D"]]
set chain_reads [get_pins {u_chain0.u_macro/rd_out* u_chain1.u_macro/rd_out*}]
report_loop "chain walk, link to the next address" [list -through $chain_reads \
    -to [get_pins {u_chain0.u_macro/addr_in* u_chain0.u_macro/ce_in u_chain1.u_macro/addr_in* u_chain1.u_macro/ce_in}]]
report_loop "chain walk, link to the walker's registers" [list -through $chain_reads -to [get_pins u_front.u_match.u_chain_walk.*/D]]
report_loop "history broadcast to the lanes" [list -through [get_pins u_history*.u_macro/rd_out*] -to [get_pins u_front.u_match.*/D]]

# repair cells on scan-in paths
# A repair cell is a delay cell (HB*) or a buffer that hold repair named hold<n>. A chain of repair
# cells that ends on a scan-in pin was put there, at least in part, for shift hold. None of them
# may reach the D pin of a flop, and func setup must be met through each of them and on the net
# of the cell that drives the chain.
proc is_repair {inst} {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc final_loads {inst} {
    set loads {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_repair $load]} {
            lappend loads {*}[final_loads $load]
        } else {
            lappend loads [list [[$iterm getMTerm] getName] [$load getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName]]
    }
    return $loads
}

proc worse {current pin} {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack eq "INF" || ($current ne "" && [lindex $current 0] <= $slack)} {
        return $current
    }
    return [list $slack $pin]
}

set scan_cells {}
set logic_loads {}
set data_loads {}
set functional 0
set through ""
set driving ""
foreach inst [$block getInsts] {
    if {![is_repair $inst]} {
        continue
    }
    set loads [final_loads $inst]
    set pins [lsort -unique [lmap load $loads {lindex $load 0}]]
    if {"SI" ni $pins} {
        incr functional
        continue
    }
    dict lappend scan_cells [[$inst getMaster] getName] $inst
    foreach load $loads {
        lassign $load pin name
        if {$pin eq "D" && [regexp {^(DFF|SDF)} [[[$block findInst $name] getMaster] getName]]} {
            lappend data_loads "[$inst getName] to $name/D"
        } elseif {$pin ne "SI"} {
            dict set logic_loads [$inst getName] 1
        }
    }
    set through [worse $through "[$inst getName]/A"]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![is_repair [$driver getInst]]} {
        set driving [worse $driving "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
}

set count 0
set area 0.0
set masters {}
dict for {master cells} $scan_cells {
    incr count [llength $cells]
    set size [[[lindex $cells 0] getMaster] getWidth]
    set area [expr {$area + [llength $cells] * [ord::dbu_to_microns $size] * [ord::dbu_to_microns [[[lindex $cells 0] getMaster] getHeight]]}]
    lappend masters "[llength $cells] $master"
}
proc slack_text {worst} {
    expr {$worst eq "" ? "unconstrained" : [format "%.1f ps at %s" {*}$worst]}
}
puts [format "scan delay cells: %d repair cells on scan-in paths (%s), %.1f um2; %d of them also reach logic inputs; %d repair cells on functional paths only" \
    $count [join [lsort -dictionary $masters] ", "] $area [dict size $logic_loads] $functional]
foreach load [lrange $data_loads 0 9] {
    puts "scan delay cells: $load, a functional D input"
}
set verdict PASS
if {$count == 0} {
    set verdict "FAIL, no repair cell on a scan-in path, so nothing was judged"
} elseif {[llength $data_loads] || ($through ne "" && [lindex $through 0] < 0) || ($driving ne "" && [lindex $driving 0] < 0)} {
    set verdict FAIL
}
puts "scan delay check: $verdict, [llength $data_loads] reach a functional D input; worst func setup slack\
    through them [slack_text $through], on their drivers' nets [slack_text $driving]"

# SLVT share by unit
# Synthesis is flat, so only registers keep their unit's name. Each logic cell is given the unit
# of the nearest register, clock gate or memory that its output reaches, found by one search
# backwards from all of them at once. Memory inputs count under their wrapper, port buffers under
# the ports, and cells that reach none of these (the clock tree, tie cells) under their own heading.
set units {
    u_front.u_ingest ingest
    u_front.u_match.u_chain_walk "chain walk"
    u_front.u_match.u_lookahead lookahead
    u_front.u_match "compare lanes"
    u_front.u_select selector
    u_coder.u_range_coder "range coder"
    u_coder.u_store "probability store"
    u_coder coder
    u_packer packer
    u_apb apb
    u_mbist "memory bist"
    u_test_clocks "test clocks"
}

proc unit_of {name} {
    global units
    foreach {prefix unit} $units {
        if {[string match $prefix.* $name]} {
            return $unit
        }
    }
    if {[regexp {^(u_history|u_heads|u_chain|u_literal|u_probs|u_output_fifo)} $name]} {
        return "memory inputs"
    }
    return "other registers"
}

proc is_state {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]}
}

proc is_counted {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

set owner {}
set frontier {}
foreach inst [$block getInsts] {
    if {[is_state $inst]} {
        dict set owner [$inst getName] [unit_of [$inst getName]]
        lappend frontier $inst
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![dict exists $owner [[$driver getInst] getName]]} {
            dict set owner [[$driver getInst] getName] "port buffers"
            lappend frontier [$driver getInst]
        }
    }
}
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        set unit [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK clk}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {![dict exists $owner [$source getName]] && ![is_state $source]} {
                dict set owner [$source getName] $unit
                lappend next $source
            }
        }
    }
    set frontier $next
}

set counts {}
foreach inst [$block getInsts] {
    if {![is_counted $inst]} {
        continue
    }
    set name [$inst getName]
    set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "reaches no register"}]
    dict incr counts "$unit cells"
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        dict incr counts "$unit slvt"
    }
}
set total 0
set total_slvt 0
foreach unit [lsort -unique [lmap key [dict keys $counts] {regsub { (cells|slvt)$} $key {}}]] {
    set cells [dict get $counts "$unit cells"]
    set slvt [expr {[dict exists $counts "$unit slvt"] ? [dict get $counts "$unit slvt"] : 0}]
    incr total $cells
    incr total_slvt $slvt
    puts [format "slvt %s: %d of %d cells, %.1f%%" $unit $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
puts [format "slvt all units: %d of %d cells, %.2f%%" $total_slvt $total [expr {100.0 * $total_slvt / $total}]]

if {$verdict ne "PASS"} {
    exit 1
}

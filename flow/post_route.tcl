source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] route_sessions.tcl]
source [file join [file dirname [info script]] backend_reports.tcl]
source [file join [file dirname [info script]] far_loads.tcl]

# The stage runs in four rounds, each a session of this script (LZE_POST_ROUTE_ROUND): the first on
# the ECO's routed database and extracted wires, each later one on the one before. A round judges the
# nets that it changes by their old wire or none, so the next round repairs what its routing left,
# such as hold at clock sinks that the split moved behind a new buffer. Rounds 1 to 3 split loads
# across a macro and repair slew, setup and hold. Their routing still moves setup by some
# picoseconds each time: in run clean-8 the second round's routing left -4.3 ps at SS
# (u_mbist.bist_background[0] to u_literal1.u_bist.bist_fail, sign-off -4.26 ps), where its repair had
# estimated 0.0 ps, and the third left -0.4 ps. Round 4 therefore only swaps threshold voltage
# flavours for setup. A swap keeps the cell's footprint, place and pins, so the round adds no cell,
# moves none and destroys the wires of no net but those in the last router's report. Its routing
# session still runs, as in every round: with the final database written in the session of the swaps,
# sign-off's parasitics check found the nets of the swapped cells partial (run signoff-vt2). Three
# such swaps met the path above on a routed database (run vt-1).
set round [expr {[info exists ::env(LZE_POST_ROUTE_ROUND)] ? $::env(LZE_POST_ROUTE_ROUND) : 1}]
if {$round == 1} {
    set input_stage eco
} elseif {$round in {2 3 4}} {
    set input_stage post_route
} else {
    error "LZE_POST_ROUTE_ROUND is $round, not 1, 2, 3 or 4"
}
set flavour_round [expr {$round == 4}]
puts "post-route repair, round $round, on $input_stage.odb"
# Round 4 times setup as sign-off's func session does: SS alone, the extracted wires read first, then
# the func SDC. An SDC's port budgets name the register whose clock arrives nearest the mean over the
# session's corners, on the parasitics that the session holds when it reads the SDC. The flow SDC read
# before the wires, with SS and FF, took u_front.u_match.a_select[22] for clk, and the func SDC read
# after the wires at SS alone takes u_packer.side_count[16][0], as sign-off does, whose clock comes
# 69 ps later than that of u_packer.bytes_sent[1]: on the database of run a-1, m_axis_tready to
# u_packer.bytes_sent[1] read +19.9 ps in the flow's timing and -2.1 ps so, where sign-off read
# -2.05 ps (signoff-a1; run ref-1).
set corners [expr {$flavour_round ? {slow} : {slow fast}}]
load_stage $input_stage $corners
set ::clock_tree_built 1
if {$flavour_round} {
    read_spef -corner slow [file join $build_dir post_route.spef]
    read_sdc [file join $project_root constraints lze_func.sdc]
} else {
    read_sdc [file join $project_root constraints lze_flow.sdc]
    source [file join [file dirname [info script]] post_route_ports.tcl]
}
set_thread_count 8
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_routing_resources
set block [ord::get_db_block]
# A global route of the session's own, so that the global router's record of nets, which every
# change of a cell's master updates, is complete. Without it, the second round on the database of
# dev-6 stopped with signal 11 in GlobalRouter::addDirtyNet, called from dbInst::swapMaster by the
# setup repair's sizing (run reroute-3), and earlier in makeBufferedNetGroute from its buffering
# (run reroute-2); with it, the same round ran through (run reroute-4). Each routing attempt
# routes every net afresh in its own session, so this route shapes no wire.
global_route

# The ECO's router left 316 violations and two open nets at one cell's pins, and 17 pins over the
# slew limit at SS (runs clean-4 and signoff-4). This stage repairs slew, setup and hold on the extracted
# wires of the routed database and routes again the nets that it touches and every net that the
# last router reported.
set spef_before [file join $build_dir [expr {$round == 1 ? "eco_after.spef" : "post_route.spef"}]]
foreach corner $corners {
    read_spef -corner $corner $spef_before
}
report_check_types -max_slew -max_capacitance -violators

# nets of the router's report
set reported {}
set channel [open [file join $build_dir ${input_stage}_drc.rpt]]
foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
            dict set reported $name 1
        }
    }
}
close $channel
puts "nets in the last router's report: [dict size $reported]"

# state before the edits
# Nets swapped between like pins count as a change of the cell, as in the ECO. A cell that changes
# only its threshold voltage flavour keeps its footprint and pins, so it keeps its place and wires:
# in run dev-4 the wires of every net on the 33 cells that setup repair swapped so were routed
# again, and the fanout net fanout_net_33, which crosses the literal macro column, came back with
# 52.6 fF in place of 36.8 fF and 0.34 ns of slew at three loads.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}
proc pin_nets {inst} {
    set pairs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pairs [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pairs
}

# the same nets on other pins, as a pin swap leaves them
proc swapped {before now} {
    expr {$before ne $now && [lsort [dict values $before]] eq [lsort [dict values $now]]}
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] \
        [$inst getPlacementStatus] [pin_nets $inst]]
}
set flavours_before {}
foreach inst [$block getInsts] {
    dict set flavours_before [$inst getName] [[$inst getMaster] getName]
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# loads across a macro (flow/far_loads.tcl), on the extracted slews: data pins over the Liberty
# limit of 320 ps less 20, register clock pins over sign-off's 60 ps at SS
if {$flavour_round} {
    set split_nets {}
    set reroute_nets {}
} else {
    lassign [split_far_loads 300 60] split_nets reroute_nets
}
remove_fillers

# parasitics for the repairs
# Every net keeps its extracted values; a net that the split changed keeps those of its old wire
# until it is routed again. Placement estimates are not used: they drop the routed detour of a net
# that crosses the literal macro column, and repairs judged on them left setup and slew misses on
# such nets after routing (run clean-7).

# slew
if {!$flavour_round} {
    repair_design -slew_margin 20 -cap_margin 20
}

# setup
# The ECO times a net that it routes again on the placement estimate. In run spares-1 it had every
# path at +10.7 ps or more at SS, and its router left the 80 um net from _62484_ to
# u_front.u_match.b_window[0][57] at -27.0 ps, so setup is repaired here on the extracted wires
# too, with the ECO's margin.
# Without buffering, which in run reroute-2 stopped the session in the global router (above). The
# two rounds of dev-6 met setup by sizing and pin swaps alone.
# Round 4 swaps flavours alone (see the top of this script).
report_corner_slack "before the setup repair"
set sequence [expr {$flavour_round ? "vt_swap" : "sizeup,swap,vt_swap"}]
repair_timing -setup -sequence $sequence -setup_margin 10 -skip_buffer_removal
report_corner_slack "after the setup repair, estimated"

# hold
# The ECO's estimates can miss a clock wire that its router lays long. In run dev-4 the trunk of
# u_coder.u_store.u_literal_gate's group2 clock, which also feeds two split leaf copies 43 to
# 51 um east of it, went from 9.0 to 55.8 fF of extracted capacitance, its branch to clkbuf_3_6_0
# arrived 72 ps later than the ECO had estimated, and hold at FF read -50.0 ps on SI pins of
# literal0_write_data. Hold is therefore repaired here on the extracted wires too, with the ECO's
# 15 ps margin and its delay cells.
# Round 4 adds no cell, so it repairs no hold; the hold that its swaps leave is reported here and
# after its routing.
if {$flavour_round} {
    # Every cell must be the one it was, up to its flavour, in its place, and no cell may come or go.
    set swaps 0
    set count 0
    foreach inst [$block getInsts] {
        incr count
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            error "post-route repair, round 4: new cell $name ($master)"
        }
        lassign [dict get $before $name] old_footprint old_x old_y
        if {$old_footprint ne [footprint $master] || [list $old_x $old_y] ne [$inst getLocation]} {
            error "post-route repair, round 4: $name changed from $old_footprint at $old_x $old_y to $master at\
                [$inst getLocation]"
        }
    }
    # the fill cells, which every round takes out and its routing session puts back, aside
    set kept 0
    dict for {name state} $before {
        if {![string match FILLER* [lindex $state 0]]} {
            incr kept
        }
    }
    if {$count != $kept} {
        error "post-route repair, round 4: [expr {$kept - $count}] cells are gone"
    }
    foreach inst [$block getInsts] {
        if {[dict exists $flavours_before [$inst getName]]
            && [dict get $flavours_before [$inst getName]] ne [[$inst getMaster] getName]} {
            incr swaps
        }
    }
    puts "flavour swaps: $swaps cells, each in its footprint and place"
} else {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin 15 -setup_margin 10 -max_buffer_percent 12
}
report_corner_slack "after the hold repair, estimated"

# legalise
# Cells that kept their master and place are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of touched and reported nets
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now
        && ![swapped [lindex [dict get $before $name] 4] [pin_nets $inst]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]
        || [dict exists $reported [string map {\\ {}} $name]] || [dict exists $reported $name]} {
        dict set touched $name $net
    }
}
foreach name [dict keys $reroute_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "post-route repair: net $name, to be routed again, is gone"
    }
    dict set touched $name $net
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "touched nets: [dict size $touched], wires destroyed: $destroyed"

# route
# Each routing attempt (route_in_sessions in flow/route_sessions.tcl) routes every net globally and in
# detail, fills, writes this stage's database and the final one, and extracts them. Its netlist
# is this session's with fill cells, so the parasitics that it writes are read here.
set spef_after [file join $build_dir post_route.spef]
route_in_sessions post_route $spef_after

# reports
foreach corner $corners {
    read_spef -corner $corner $spef_after
}
report_corner_slack "after the post-route repair, round $round"

# In run dev-4, report_check_types -violators stopped the stage here with 'invalid command name
# "wire"', after its slew table, so only the counts are reported.
puts "after the post-route repair, round $round: [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"

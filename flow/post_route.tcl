source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] backend_reports.tcl]

load_stage eco {slow fast}
set ::clock_tree_built 1
read_sdc [file join $project_root constraints lze_flow.sdc]
set_thread_count 8
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_routing_resources
set block [ord::get_db_block]

# The ECO's router left 316 violations and two open nets at one cell's pins, and 17 pins over the
# slew limit at SS (runs clean-4 and signoff-4). This stage repairs slew and setup on the extracted
# wires of the ECO's database and routes again the nets that it touches and every net that the
# ECO's router reported, in one session, so that an incremental global route follows every change.
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir eco_after.spef]
}
report_check_types -max_slew -max_capacitance -violators

# nets of the router's report
set reported {}
set channel [open [file join $build_dir eco_drc.rpt]]
foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
            dict set reported $name 1
        }
    }
}
close $channel
puts "nets in the ECO's router report: [dict size $reported]"

# state before the edits
# Nets swapped between like pins count as a change of the cell, as in the ECO.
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
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus] \
        [pin_nets $inst]]
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# slew
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# setup
# The ECO times a net that it routes again on the placement estimate. In run spares-1 it had every
# path at +10.7 ps or more at SS, and its router left the 80 um net from _62484_ to
# u_front.u_match.b_window[0][57] at -27.0 ps, so setup is repaired here on the extracted wires
# too, with the ECO's margin.
report_corner_slack "before the setup repair"
repair_timing -setup -sequence "sizeup,swap,vt_swap,buffer" -setup_margin 10 -skip_buffer_removal
report_corner_slack "after the setup repair, estimated"

# legalise
# Cells that kept their master and place are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
global_route -end_incremental -congestion_report_file [file join $build_dir post_route_congestion.rpt]
set drc_report [file join $build_dir post_route_drc.rpt]
set released {}
for {set attempt 1} {1} {incr attempt} {
    set router_log ""
    set route_command [list detailed_route -output_drc $drc_report -droute_end_iter $router_iterations -verbose 1]
    if {![catch {tee -variable router_log $route_command} message]} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $router_log]
    if {[llength $pins] == 0 || $attempt == 4} {
        error "detailed route: $message"
    }
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "detailed route: $message on $pin, which has no net"
        }
        if {$pin in $released} {
            error "detailed route: $message again on $pin after its wires went"
        }
        lappend released $pin
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "router restarts without the wires of [[$iterm getNet] getName] ($pin)"
    }
}
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $router_log]
if {[llength $counts] == 0} {
    error "detailed route: no violation count in the router's messages"
}
puts "router violations: [lindex $counts end]"

# nets without wires
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "detailed route: [llength $open_nets] nets have no wire, such as [lrange $open_nets 0 4]"
}

# fill
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
save_stage post_route
write_db [file join $build_dir final lze.odb]
write_def [file join $build_dir final lze.def]

# reports
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef_after [file join $build_dir post_route.spef]
write_spef $spef_after
foreach corner {slow fast} {
    read_spef -corner $corner $spef_after
}
report_corner_slack "after the post-route repair"
report_check_types -max_slew -max_capacitance -violators

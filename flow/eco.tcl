source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] route_sessions.tcl]
source [file join [file dirname [info script]] backend_reports.tcl]

set threads [ord::thread_count]
set block_file [file join $build_dir final.odb]

# extracted parasitics
# Extraction drops the router's patches from the wires in memory (36,275 in the first 20,000 nets
# of run signoff-1's database, none after it), and the ECO's router then met over a million
# violations (run eco-2). The parasitics before the edits therefore come from a session of their
# own, and those after them are extracted once the database is written.
# The kit has one set of extraction rules, so both corners read the same file.
set spef_before [file join $build_dir eco_before.spef]
set ::env(LZE_EXTRACT_DB) $block_file
set ::env(LZE_EXTRACT_SPEF) $spef_before
exec openroad -no_splash -no_init -exit [file join [file dirname [info script]] extract.tcl] \
    > [file join $build_dir eco_extract.log] 2>@1

# timing by mode and corner
# Each sign-off mode and corner gets a session of its own (flow/eco_timing.tcl), as sign-off
# times them, and the lines that each session prints make the table at the end of this log.
set timing_script [file join [file dirname [info script]] eco_timing.tcl]
set timing_lines {}
proc timing_session {step mode corner label input output spef stale session_threads} {
    global timing_script
    set ::env(LZE_ECO_STEP) $step
    set ::env(LZE_ECO_MODE) $mode
    set ::env(LZE_ECO_CORNER) $corner
    set ::env(LZE_ECO_LABEL) $label
    set ::env(LZE_ECO_DB) $input
    set ::env(LZE_ECO_OUTPUT) $output
    set ::env(LZE_ECO_SPEF) $spef
    set ::env(LZE_ECO_SPEF_STALE) $stale
    set ::env(LZE_ECO_MARGIN) [dict get {report 0 clock 6 setup 10 hold 15} $step]
    return [list openroad -no_splash -no_init -threads $session_threads -exit $timing_script]
}

# The reports of one database run side by side, one thread each: every mode at SS, FF and TT,
# where sign-off also checks hold and the clock pins' slew.
proc report_modes {label db spef stale} {
    global build_dir threads timing_lines
    set logs {}
    set running {}
    foreach {mode corner} {func slow func fast func typical shift slow shift fast shift typical capture slow capture fast capture typical} {
        set log [file join $build_dir eco_timing_${label}_${mode}_$corner.log]
        set command [timing_session report $mode $corner $label $db {} $spef $stale 1]
        lappend running [exec {*}$command > $log 2>@1 &]
        lappend logs $log
        if {[llength $running] == $threads} {
            wait_sessions $running
            set running {}
        }
    }
    wait_sessions $running
    foreach log $logs {
        collect_timing $log
    }
}

proc wait_sessions {pids} {
    foreach pid $pids {
        while {![catch {exec kill -0 $pid}]} {
            after 2000
        }
    }
}

# A session that printed no line of its own, or any error, has failed, whatever else its log holds.
proc collect_timing {log} {
    global timing_lines
    set channel [open $log]
    set text [split [read $channel] "\n"]
    close $channel
    set lines [lsearch -all -inline $text {eco timing |*}]
    if {[llength $lines] == 0} {
        error "no timing line in $log"
    }
    set errors [lsearch -all -inline -regexp $text {^(Error|\[ERROR)}]
    if {[llength $errors]} {
        error "[lindex $errors 0] in $log"
    }
    lappend timing_lines {*}$lines
}

proc print_timing {} {
    global timing_lines
    puts "eco timing: setup and hold as WNS and TNS (ps) with failing endpoints, pins over the slew and\
        capacitance limits, and at TT register clock pins over 60 ps"
    puts [format "eco timing | %-22s | %-7s | %-7s | %8s | %10s | %5s | %8s | %10s | %5s | %5s | %5s | %5s" \
        step mode corner setup TNS ends hold TNS ends slew cap clock]
    foreach line $timing_lines {
        puts $line
    }
}

report_modes before $block_file $spef_before 0

# repairs, mode by mode
# Clock pins that sign-off's clock slew check would fail at TT come first, since their buffers
# move the clock that the other passes time. Setup and the electrical limits follow at SS in
# every mode, then hold at FF, TT and SS in every mode, and a last setup pass in func, whose clk
# paths are the only ones near their limit.
# Every pass keeps the buffers of earlier passes (setup repair runs with -skip_buffer_removal),
# and hold repair keeps 10 ps of setup in the mode and corner that it times.
set repairs {
    clock func typical
    setup func slow
    setup shift slow
    setup capture slow
    hold func fast
    hold shift fast
    hold capture fast
    hold func typical
    hold shift typical
    hold capture typical
    hold func slow
    hold shift slow
    hold capture slow
    setup func slow
}
set input $block_file
set pass 0
foreach {step mode corner} $repairs {
    incr pass
    set output [file join $build_dir eco_repair_$pass.odb]
    set log [file join $build_dir eco_repair_${pass}_${step}_${mode}_$corner.log]
    set command [timing_session $step $mode $corner "$pass $step" $input $output $spef_before 1 $threads]
    if {[catch {exec {*}$command > $log 2>@1} message]} {
        error "repair pass $pass ($step, $mode, $corner): $message"
    }
    collect_timing $log
    if {$input ne $block_file} {
        file delete $input
    }
    set input $output
}
report_modes repaired $input $spef_before 1
print_timing

# state before the edits
# The repaired database is compared with the final one, read into a database of its own.
set reference [odb::dbDatabase_create]
odb::read_db $reference $block_file
set before {}
set pin_counts {}
set reference_block [[$reference getChip] getBlock]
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

foreach inst [$reference_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus] \
        [pin_nets $inst]]
}
foreach net [$reference_block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}
odb::dbDatabase_destroy $reference

read_db $input
set_routing_resources
set block [ord::get_db_block]
remove_fillers
report_hold_buffers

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

# wires of touched nets
# A net is touched when it is new, when it gained or lost a pin, or when one of its cells is new,
# resized, moved or has nets swapped between its pins. Its old wires go, so that the router builds
# it afresh. Timing repair swaps the nets of like pins in place, and with only the other tests the
# wires of _65386_'s A1 and A2 still ended at each other's pins (runs clean-4 and spares-1), which
# sign-off's LVS found open.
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
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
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

# non-default rules
# The tree's root nets carry double spacing on M1 to M5 (CTS_NDR_*), and the first route tapered
# them to the default rule at their pins. Read back from the database, those tapers count as full
# rule wires, so the ECO's router ripped up all 160 such nets and left 571 markers, 484 of them
# spacing between their pin vias and the rails on M1 and M2 (run clean-3), which sign-off, holding
# every net to the LEF's spacing, did not see. The rules are taken off before the router runs, so
# that it holds these nets to the LEF's spacing too and leaves their wires as they are.
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "non-default rules taken off: $ruled nets"

# route the changes
# Every net is routed globally again, since the repairs ran in sessions before this one, where an
# incremental global route tracks only the nets that change in its own session. Incrementally,
# 299 nets that the repairs had made, whose cells stayed in place, got no guides, and the router
# left them without a wire and reported no violation. Each routing attempt (route_in_sessions in
# flow/route_sessions.tcl) routes globally and in detail, fills, writes this stage's database and the
# final one, and extracts them. The router can stop with DRT-1231 on a pin beside the edits whose
# net was not touched (the SI pin of u_packer.m_axis_tdata[61] in run eco-3, the SE pin of
# u_front.u_match.u_lookahead.g_slot[17].data[86] in run dev-3); the wires of each such pin's net
# then go as well, and a new session starts.
set spef_after [file join $build_dir eco_after.spef]
route_in_sessions eco $spef_after

# reports
report_modes after [file join $build_dir eco.odb] $spef_after 0
print_timing

# detailed routing of a repaired database, in sessions of their own
# The router keeps its state when it stops. In run dev-3 the ECO's router stopped with DRT-1231 on
# one pin (the SE pin of u_front.u_match.u_lookahead.g_slot[17].data[86]) at 4,960 violations,
# and started again in the same session without that net's wires: its first pass began at those
# 4,960 violations, and its count fell back to exactly 4,960 and stayed there for 18 passes. The
# first marker of its report, a short on M2 between _12158_ and net8731, lies where the written
# database has no wire of net8731. Each attempt therefore runs in a new session
# (flow/route_attempt.tcl) on the database as this session holds it, written anew after the
# wires of each such pin's net go. The routed database is the session's, written as STAGE.odb.
set route_attempt_script [file join [file dirname [file normalize [info script]]] route_attempt.tcl]
proc route_in_sessions {stage spef} {
    global build_dir route_attempt_script
    set block [ord::get_db_block]
    set input [file join $build_dir ${stage}_unrouted.odb]
    set script $route_attempt_script
    set released {}
    for {set attempt 1} {1} {incr attempt} {
        write_db $input
        set log [file join $build_dir ${stage}_route_$attempt.log]
        set ::env(LZE_ROUTE_STAGE) $stage
        set ::env(LZE_ROUTE_DB) $input
        set ::env(LZE_ROUTE_SPEF) $spef
        set failed [catch {exec openroad -no_splash -no_init -threads [ord::thread_count] -exit $script > $log 2>@1}]
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {!$failed && [regexp -line {^routing attempt: done$} $text]} {
            break
        }
        set pins [regexp -all -line -inline {^no access point: (\S+)$} $text]
        if {[llength $pins] == 0 || $attempt == 4} {
            error "detailed route: attempt $attempt failed, see $log"
        }
        foreach {match pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "detailed route: no access point on $pin, which has no net"
            }
            if {$pin in $released} {
                error "detailed route: no access point on $pin again after its wires went"
            }
            lappend released $pin
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "router starts again in a new session without the wires of [[$iterm getNet] getName] ($pin)"
        }
    }
    foreach {match line} [regexp -all -line -inline {^(router violations: .*|Design area .*)$} $text] {
        puts $line
    }
    file delete $input
}

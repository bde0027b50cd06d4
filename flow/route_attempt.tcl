# One attempt at routing a repaired database, in a session of its own (see route_in_sessions in flow/route_sessions.tcl).
# LZE_ROUTE_STAGE names the stage (eco, post_route), LZE_ROUTE_DB the placed database with its
# changed nets' wires removed, and LZE_ROUTE_SPEF the parasitics that it writes once routed.
# The session routes every net globally, then in detail, fills, and writes the stage's database
# and the final one. A pin without an access point (DRT-1231) ends the session with status 3,
# after a line "no access point: PIN" for each such pin, so that the caller can remove that net's
# wires and start a new session.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]

set stage $::env(LZE_ROUTE_STAGE)
read_db $::env(LZE_ROUTE_DB)
set block [ord::get_db_block]
set_routing_resources

# Every net is routed globally again: the database keeps no routing guides.
global_route -congestion_report_file [file join $build_dir ${stage}_congestion.rpt]

set drc_report [file join $build_dir ${stage}_drc.rpt]
set router_log ""
set route_command [list detailed_route -output_drc $drc_report -droute_end_iter $router_iterations -verbose 1]
if {[catch {tee -variable router_log $route_command} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $router_log]
    if {[llength $pins] == 0} {
        error "detailed route: $message"
    }
    foreach {match pin} $pins {
        puts "no access point: $pin"
    }
    exit 3
}

# The count is the router's own, from its last pass. A missing count stops the stage, since the
# report file alone cannot tell a clean route from one that wrote no report.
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
save_stage $stage
file mkdir [file join $build_dir final]
write_db [file join $build_dir final lze.odb]
write_def [file join $build_dir final lze.def]
report_design_area
report_cell_usage

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(LZE_ROUTE_SPEF)
puts "routing attempt: done"

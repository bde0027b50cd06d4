source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] backend_reports.tcl]

load_stage clock_balanced {slow fast}
set ::clock_tree_built 1
read_sdc [file join $project_root constraints lze_flow.sdc]
set_thread_count 8
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_routing_resources

# Every judgement is made on a fresh global route, as in flow/route.tcl.
set congestion_report [file join $build_dir route_congestion.rpt]
proc route_afresh {label} {
    global congestion_report build_dir
    if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report} message]} {
        puts "overflow: global route failed ($message), see $congestion_report"
        write_db [file join $build_dir route_overflow.odb]
        exit 1
    }
    estimate_parasitics -global_routing
    report_corner_slack $label
}

route_afresh "after the clock balance"
puts "overflow: none"
report_clock_latency -clocks {clk}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

# repair on global-route parasitics
# Setup reads worse on routed wires than on the placement estimate, so the last misses are
# repaired here, in rounds, each judged on a fresh route. Each of the two rounds of run route-5
# gained about 47 ps and the second still ended at -133.8 ps, so up to four rounds run, until
# setup is met or a round gains under 5 ps. Slew and capacitance are repaired with a 10% margin,
# since sign-off's extracted wires read up to 8.4% over the limit on pins that these estimates had
# met (24 pins at SS, run signoff-3).
set setup_worst [sta::worst_slack_scene [sta::find_scene slow] max]
for {set round 1} {$round <= 4} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -sequence "sizeup,swap,vt_swap,buffer" -setup_margin 20
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    route_afresh "after repair round $round at global route"
    set setup_before $setup_worst
    set setup_worst [sta::worst_slack_scene [sta::find_scene slow] max]
    if {$setup_worst >= 0.0 || [picoseconds [expr {$setup_worst - $setup_before}]] < 5.0} {
        break
    }
}

# Hold is not repaired here. Hold repair on global-route parasitics made no progress in 20 minutes
# on 1,330 endpoints (run route-1), so the misses that routing leaves go to the ECO stage, which
# repairs them on extracted parasitics.
check_placement -verbose
global_connect
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_clock_latency -clocks {clk}
report_hold_buffers

save_stage global_route

# The setup at global route decides whether detailed routing starts (flow/detail.tcl).
puts "global route saved: setup WNS [picoseconds [sta::worst_slack_scene [sta::find_scene slow] max]] ps"

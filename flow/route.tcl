source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend_reports.tcl]

load_stage cts {slow fast}
set ::clock_tree_built 1
read_sdc [file join $project_root constraints lze_flow.sdc]
set_thread_count 8
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# layers
# M8 and M9 carry only the power grid, and M1 only the cells' own pins.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# global route
# A run with overflow stops here with the congestion report, since detailed routing from
# overflowing guides takes hours and leaves shorts.
set congestion_report [file join $build_dir route_congestion.rpt]
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
    puts "overflow: global route failed ($message), see $congestion_report"
    write_db [file join $build_dir route_overflow.odb]
    exit 1
}
puts "overflow: none"

estimate_parasitics -global_routing
report_corner_slack "at global route"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# repair on global-route parasitics
# Setup reads worse on routed wires than on the placement estimate, so the last misses are
# repaired here and their nets routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -sequence "sizeup,swap,vt_swap,buffer" -setup_margin 0

# Hold is not repaired here. Hold repair on global-route parasitics made no progress in 20 minutes
# on 1,330 endpoints (run route-1), so the misses that routing leaves go to the ECO stage, which
# repairs them on extracted parasitics.
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_corner_slack "after repair at global route"
report_hold_buffers

save_stage global_route

# The setup at global route decides whether detailed routing starts (flow/detail.tcl).
puts "global route saved: setup WNS [picoseconds [sta::worst_slack_scene [sta::find_scene slow] max]] ps"

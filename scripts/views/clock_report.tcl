# Insertion delay and skew of the clocks of one mode at one corner, on the final database with its
# extracted parasitics and without derates: the late arrival of the clock's rising edge at every
# register clock pin that it reaches in the mode, from its edge at the tclk, clk or pclk port.
# Memory clock pins and the tclk phase counter, which has no tree, are reported apart.
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir [file join $build_dir views]

read_corner_libraries $corner
read_db [file join $build_dir final lze.odb]
read_spef [file join $views_dir lze_$corner.spef]
# An ICG whose test enable is held at 1 passes no rising edge in OpenSTA, so the shift SDC would
# leave the gated registers without a phase clock. The phases are measured with the flow's
# constraints instead, test_mode held high and scan_en free.
set ::clock_tree_built 1
if {$mode eq "shift"} {
    read_sdc [file join $project_root constraints lze_flow.sdc]
    set_case_analysis 1 [get_ports test_mode]
} else {
    read_sdc [file join $project_root constraints lze_$mode.sdc]
}
set mode_clocks [dict get {func {clk pclk} capture {tclk tclk_phase2} shift {tclk_phase0 tclk_phase1 tclk_phase2 tclk_phase3}} $mode]
unset_timing_derate
report_worst_slack -max

# The late arrival of the clock's rising edge as a rise at the pin, in ps, or nothing where the
# mode's case analysis keeps the clock away.
proc clock_arrival {pin clock} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \^max (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
            if {$arrival eq "" || $time > $arrival} {
                set arrival $time
            }
        }
    }
    $paths finish
    return $arrival
}

proc report_sinks {label clock pins} {
    global corner mode
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock]
        if {$arrival ne ""} {
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
    }
    if {![llength $arrivals]} {
        return
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + [lindex $arrival 0]}]
    }
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    puts [format "clock %s %s %s %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
        $clock $mode $corner $label [llength $arrivals] $earliest $latest [expr {$sum / [llength $arrivals]}] \
        [expr {$latest - $earliest}] $first $last]
}

foreach name $mode_clocks {
    set clock [get_clocks $name]
    set registers {}
    set memories {}
    set counter {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[get_property [get_cells -of_objects $pin] is_memory] || [string match *u_macro $instance]} {
            lappend memories $pin
        } elseif {[string match u_test_clocks.* $instance]} {
            lappend counter $pin
        } else {
            lappend registers $pin
        }
    }
    report_sinks registers $name $registers
    report_sinks memories $name $memories
    report_sinks "phase counter" $name $counter
}

# forwarded phase clocks
# The late arrival of each phase's rising edge at the pin that drives its port, from tclk.
foreach group [expr {$mode eq "shift" ? {0 1 2 3} : {}}] {
    set port "scan_phase_clk\[$group\]"
    set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "clock report: $port has [llength $driver] drivers"
    }
    set arrival [clock_arrival $driver tclk_phase$group]
    if {$arrival ne ""} {
        puts [format "forwarded %s %s %s: %.1f ps after the rising edge of tclk_phase%d at tclk, at %s" $port $mode $corner $arrival $group [get_full_name $driver]]
    }
}

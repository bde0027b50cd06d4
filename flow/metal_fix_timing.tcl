source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend_reports.tcl]

set mode $::env(LZE_FIX_MODE)
set corner $::env(LZE_FIX_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]

# libraries of this corner alone
suppress_message STA 1212
foreach flavour $flavours {
    set vt ${flavour}VT
    foreach group {AO OA SIMPLE} {
        read_liberty [file join $library_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz]
    }
    read_liberty [file join $library_dir asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
    read_liberty [file join $library_dir asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
}
foreach master $memory_masters {
    read_liberty [file join $library_dir $master.lib]
}
read_db [file join $build_dir final lze.odb]
set ::clock_tree_built 1
read_sdc [file join $project_root constraints lze_$mode.sdc]
read_spef $::env(LZE_FIX_SPEF)

# paths through each changed net
set channel [open $::env(LZE_FIX_CHANGED)]
set names [lmap line [split [string trim [read $channel]] "\n"] {lindex $line 1}]
close $channel
set worst_setup Inf
set worst_hold Inf
set timed 0
set missing 0
foreach name $names {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
        puts "FAIL no net $name in the timing graph"
        incr missing
        continue
    }
    set counted 0
    # one path a group, in the library's time unit (ps)
    foreach {kind variable} {max worst_setup min worst_hold} {
        foreach path [find_timing_paths -through $net -path_delay $kind -group_path_count 1] {
            set slack [get_property $path slack]
            puts [format "%-4s %9.1f ps through %s to %s" $kind $slack [get_full_name $net] \
                [get_full_name [get_property $path endpoint]]]
            if {$slack < [set $variable]} {
                set $variable $slack
            }
            set counted 1
        }
    }
    incr timed $counted
}

# limits on the changed nets' pins
set changed_pins {}
foreach name $names {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} $name]]] {
        dict set changed_pins [get_full_name $pin] 1
    }
}
tee -variable violators {report_check_types -max_slew -max_capacitance -violators}
set limit_misses 0
foreach line [split $violators "\n"] {
    if {[llength $line] > 0 && [dict exists $changed_pins [lindex $line 0]]} {
        incr limit_misses
        puts "FAIL limit at $line"
    }
}
set verdict PASS
if {$worst_setup < 0 || $worst_hold < 0 || $limit_misses > 0 || $missing > 0 || $timed == 0} {
    set verdict FAIL
}
puts [format "fix timing | %-7s | %-7s | setup %8.1f ps | hold %8.1f ps | %3d of %3d nets timed | limits %d on them, %d slew and %d capacitance in all | %s" \
    $mode $corner $worst_setup $worst_hold $timed [llength $names] $limit_misses \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $verdict]

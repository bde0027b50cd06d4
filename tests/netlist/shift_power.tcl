source [file join [file dirname [info script]] .. .. flow common.tcl]

read_timing_views slow
read_db $::env(CHECK_DATABASE)
source [file join $platform_dir setRC.tcl]
set block [ord::get_db_block]

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    puts "parasitics: extracted from the routing"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

set ::clock_tree_built $routed
read_sdc [file join $project_root constraints lze_shift.sdc]

# SRAM power of the specification, counted for an active macro in place of its Liberty power
set active_mw {fakeram_256x64 1.5 fakeregfile_64x64 1.5 fakeram7_2048x39 2.5 fakeram7_256x256 4.0}
set memories [get_cells -filter "is_memory==1" *]
if {[llength $memories] != 12} {
    puts "error: [llength $memories] memories instead of 12"
    exit 1
}

foreach activity $::env(CHECK_ACTIVITY) {
    set window [file rootname [file tail $activity]]
    sta::with_output_to_variable message [list read_vcd -scope $::env(CHECK_SCOPE) $activity]
    if {![regexp {Annotated (\d+) pin} $message -> annotated]} {
        puts "error: $window: [string trim $message]"
        exit 1
    }

    # annotation
    # Every pin that the netlist has must take its activity from this window, because a pin left
    # out would keep the activity of the window before or a default.
    sta::with_output_to_variable annotation report_activity_annotation
    set from_vcd 0
    set unannotated 0
    regexp {vcd\s+(\d+)} $annotation -> from_vcd
    regexp {unannotated\s+(\d+)} $annotation -> unannotated
    set pins [expr {$from_vcd + $unannotated}]
    puts "$window: $annotated of $pins pins annotated"
    if {$pins == 0 || $annotated < $pins} {
        puts "error: $window: [expr {$pins - $annotated}] pins without activity"
        exit 1
    }

    # phase clocks
    foreach group {0 1 2 3} {
        set clock [get_clocks tclk_phase$group]
        set expected [expr {2.0 / [sta::time_ui_sta [get_property $clock period]]}]
        set density [lindex [get_property [get_property $clock sources] activity] 0]
        puts [format "%s: tclk_phase%d at %.2f MHz" $window $group [expr {$density / 2e6}]]
        if {abs($density / $expected - 1.0) > 0.01} {
            puts "error: $window: tclk_phase$group toggles at [format %.3g $density] a second, not [format %.3g $expected]"
            exit 1
        }
    }

    # macros
    # A macro whose enables never rise is idle and keeps its Liberty power. The specification
    # gives SRAM power for active macros only.
    set macro_liberty 0.0
    set macro_counted 0.0
    foreach memory $memories {
        set master [get_property $memory ref_name]
        set liberty_mw [expr {1e3 * [lindex [sta::instance_power $memory [sta::cmd_scene]] 3]}]
        set state idle
        foreach pin [get_pins -of_objects $memory -filter "direction==input"] {
            if {[get_property $pin lib_pin_name] in {ce_in ren_in wen_in}} {
                lassign [get_property $pin activity] density duty origin
                if {$origin ne "vcd" || $density > 0 || $duty > 0} {
                    set state active
                }
            }
        }
        set counted_mw [expr {$state eq "idle" ? $liberty_mw : [dict get $active_mw $master]}]
        puts [format "%s: %s %s %s, Liberty %.3f mW, counted %.3f mW" $window [get_full_name $memory] $master $state \
            $liberty_mw $counted_mw]
        set macro_liberty [expr {$macro_liberty + $liberty_mw}]
        set macro_counted [expr {$macro_counted + $counted_mw}]
    }

    # power by group
    lassign [sta::design_power [sta::cmd_scene]] - - - total - - - sequential - - - combinational - - - clock
    set total [expr {1e3 * $total - $macro_liberty + $macro_counted}]
    puts [format "power %s total %.3f sequential %.3f combinational %.3f clock %.3f macro %.3f macro_liberty %.3f" \
        $window $total [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] [expr {1e3 * $clock}] \
        $macro_counted $macro_liberty]
}

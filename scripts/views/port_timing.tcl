# Setup and hold at every input and clock to output at every output, against each clock that
# enters at a port, with no external delay, uncertainty or derate. PORT_TIMING_SIDE=block times
# the final database with its extracted parasitics and the constraints that the corner's model was
# written from, and writes the model's wrapper; PORT_TIMING_SIDE=model times that wrapper around
# the corner's Liberty model. Both write the same table.
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set corner $::env(VIEW_CORNER)
set side $::env(PORT_TIMING_SIDE)
set work_dir $::env(PORT_TIMING_DIR)
set views_dir [file join $build_dir views]
set wrapper [file join $work_dir lze_model_top.v]
set clock_list [file join $work_dir clocks.txt]
file mkdir $work_dir

if {$side eq "block"} {
    read_corner_libraries $corner
    read_db [file join $build_dir final lze.odb]
    read_spef [file join $views_dir lze_$corner.spef]
    set ::clock_tree_built 1
    read_sdc [file join $views_dir lze_${corner}_model.sdc]

    # clocks that enter at a port
    set channel [open $clock_list w]
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[get_property $clock is_generated] || [llength $sources] != 1 || [get_ports -quiet [get_full_name $sources]] eq ""} {
            continue
        }
        puts $channel [list [get_name $clock] [get_full_name $sources] [get_property $clock period] [$clock waveform]]
    }
    close $channel

    # wrapper of the model, with the block's own ports
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {base indices} $buses {
        set range ""
        if {[llength $indices]} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend declarations "  [dict get $directions $base] $range$base;"
        lappend connections "    .$base\($base\)"
    }
    set channel [open $wrapper w]
    puts $channel "module lze_top ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  lze u_block (\n[join $connections ",\n"]\n  );"
    puts $channel "endmodule"
    close $channel
} else {
    read_liberty [file join $views_dir lze_$corner.lib]
    read_verilog $wrapper
    link_design lze_top
    set channel [open $clock_list]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line name port period waveform
        create_clock -name $name -period $period -waveform $waveform [get_ports $port]
    }
    close $channel
    set_propagated_clock [all_clocks]
}

# Paths from each input are launched at a rising edge of one clock at a time, and paths to each
# output are captured by one clock at a time. A figure is the worst over rise and fall.
proc launch_edge {end} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$end path] tag] -> clock mark]} {
        error "port timing: no launch clock in the tag [[$end path] tag]"
    }
    return [list $clock [expr {$mark eq "^" ? 0.0 : [lindex [[sta::find_clock $clock] waveform] 1]}]]
}

proc record {port clock kind value} {
    global figures
    set key [list $port $clock $kind]
    if {![dict exists $figures $key] || [dict get $figures $key] < $value} {
        dict set figures $key $value
    }
}

set figures {}
set_load 10 [all_outputs]
set data_inputs [all_inputs -no_clocks]
foreach clock [sta::sort_by_name [all_clocks]] {
    set name [get_name $clock]
    if {[get_property $clock is_generated]} {
        continue
    }
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port $data_inputs {
        foreach {kind delay_side} {setup max hold min} {
            foreach end [find_timing_paths -from $port -to $clock -path_delay $delay_side -group_path_count 5 -endpoint_path_count 1] {
                set arrival [$end data_arrival_time]
                set latency [$end target_clk_delay]
                set margin [$end margin]
                set value [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                record [get_full_name $port] $name $kind $value
            }
        }
    }
    foreach port [all_outputs] {
        foreach {kind delay_side} {clock_to_output max clock_to_output_early min} {
            foreach end [find_timing_paths -to $port -path_delay $delay_side -group_path_count 10 -endpoint_path_count 10] {
                if {![$end is_output_delay]} {
                    continue
                }
                lassign [launch_edge $end] launch_clock edge_time
                if {$launch_clock ne $name} {
                    continue
                }
                set value [expr {[$end data_arrival_time] - $edge_time}]
                if {$kind eq "clock_to_output_early"} {
                    set value [expr {-$value}]
                }
                record [get_full_name $port] $name $kind $value
            }
        }
    }
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock [all_outputs]
}

# table in ps
set table [file join $work_dir $side.txt]
set channel [open $table w]
foreach key [lsort [dict keys $figures]] {
    set value [dict get $figures $key]
    if {[lindex $key 2] eq "clock_to_output_early"} {
        set value [expr {-$value}]
    }
    puts $channel [format "%s %s %s %.2f" {*}$key [expr {$value * 1e12}]]
}
close $channel
puts "port timing: [dict size $figures] figures in $table"

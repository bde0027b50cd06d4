source [file join [file dirname [info script]] common.tcl]
source [file join $project_root scripts views libraries.tcl]

set corner $::env(VIEW_CORNER)
# LZE_VIEWS writes the views to another folder, as the repeat check does.
if {[info exists ::env(LZE_VIEWS)]} {
    set views_dir [file normalize $::env(LZE_VIEWS)]
} else {
    set views_dir [file join $build_dir views]
}
file mkdir $views_dir

read_corner_libraries $corner
read_db [file join $build_dir final lze.odb]

# parasitics
# The kit has one set of extraction rules, so the three files differ only by name.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $views_dir lze_$corner.spef]
write_spef $spef
read_spef $spef

# constraints of the model
# The flow's constraints without port delays, loads, derates and driving cells. The model
# builder sets the first three aside anyway, and it would count an input's driving cell into
# every arc, so that the top would read hold from the block about 25 ps too optimistically.
set channel [open [file join $project_root constraints lze_flow.sdc]]
set lines [split [read $channel] "\n"]
close $channel
set dropped {^\s*(set_driving_cell|set_load|set_timing_derate|set_input_delay|set_output_delay|source)\s}
set kept {}
foreach line $lines {
    if {![regexp $dropped $line] && ![regexp {at_mean_arrival} $line]} {
        lappend kept $line
    } elseif {[string index $line end] eq "\\"} {
        error "model constraints: a dropped command goes on past its line: $line"
    }
}
if {[regexp {_outside} [join $kept "\n"]]} {
    error "model constraints: a port budget survived the filter"
}
# The forwarded phase clocks are generated on the scan_phase_clk outputs, and the model would
# take each such port as its own clock pin, an arc that no reader accepts. The phases stay
# timed inside the block, and the integration notes give their delay from tclk.
lappend kept "delete_generated_clock \[get_clocks {tclk_phase*_out}\]"
set model_sdc [file join $views_dir lze_${corner}_model.sdc]
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc

# timing model
# The writer lists the timing groups of a pin with arcs of several clocks in an order that
# differs from session to session, so the model is written aside and its timing groups put in
# a fixed order (scripts/views/sort_liberty.py) before it becomes the view.
set written [file join $views_dir lze_${corner}_written.lib]
write_timing_model -library_name lze_$corner -cell_name lze $written
puts [exec python3 [file join $project_root scripts views sort_liberty.py] $written [file join $views_dir lze_$corner.lib]]

# The sign-off constraints of one mode as the timer holds them once read at SS, with each port
# budget resolved to the register nearest its clock's mean arrival. The chip team can read them
# without the signoff command's helpers.
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set mode $::env(VIEW_MODE)
set views_dir [file join $build_dir views]

read_corner_libraries slow
read_db [file join $build_dir final lze.odb]
read_spef [file join $views_dir lze_slow.spef]
set ::clock_tree_built 1
read_sdc [file join $project_root constraints lze_$mode.sdc]
report_worst_slack -max
report_worst_slack -min

write_sdc -no_timestamp [file join $views_dir lze_$mode.sdc]

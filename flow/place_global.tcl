source [file join [file dirname [info script]] common.tcl]

load_stage scan {slow fast}
read_sdc [file join $project_root constraints lze_flow.sdc]
set_thread_count 8
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# cells
# Scan flops may be resized here, but no new clock gate, delay cell or DFFHQx4 is placed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# wire estimate
# On the tree of run cts-2, the platform's average wire estimate read setup at -5 ps where
# global-route parasitics read -387 ps, and M2's resistance and capacitance read -185 ps; the
# token crossing's wire had 13.5 fF estimated and 25.7 fF at global route. Placement and its
# repair estimate signal wires on M2, the nearest to what routing builds.
set_wire_rc -signal -layer M2

# ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# global placement
# Placement continues from the scan stage's, whose overflow is already below every reweighting
# point, so timing-driven placement ran a full design repair at once; it had not ended after 20
# minutes and was stopped. Placement is therefore wirelength and routability driven, and repair
# follows on the M2 estimate.
global_placement -skip_initial_place -routability_driven -density 0.5 -pad_left 1 -pad_right 1
save_stage place_global

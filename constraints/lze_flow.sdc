# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tclk -period 2500 [get_ports tclk]

# phase clocks, each a pulse of every fourth tclk cycle
foreach group {0 1 2 3} {
    set gate_output [get_pins u_test_clocks.u_phase_gate$group.u_icg/GCLK]
    set first_edge [expr {1 + 2 * $group}]
    create_generated_clock -name tclk_phase$group -source [get_ports tclk] \
        -edges [list $first_edge [expr {$first_edge + 1}] [expr {$first_edge + 8}]] $gate_output
    create_generated_clock -name tclk_phase${group}_out -source $gate_output -master_clock tclk_phase$group \
        -divide_by 1 [get_ports "scan_phase_clk[$group]"]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -setup 75 [get_clocks {tclk tclk_phase*}]
set_clock_uncertainty -hold 10 [all_clocks]

# The group muxes select the functional clocks or the test clocks, never both, so the two sets
# are exclusive. Paths between tclk and its phases stay timed, as the capture mode needs them.
set_clock_groups -logically_exclusive -group {clk pclk} \
    -group {tclk tclk_phase0 tclk_phase1 tclk_phase2 tclk_phase3 tclk_phase0_out tclk_phase1_out tclk_phase2_out tclk_phase3_out}

# In shift every register runs on its group's phase, and in capture the clk registers run on tclk
# and the pclk registers on tclk_phase2. tclk is parked while scan_en changes, so no launch on tclk
# meets a capture on a phase at one register, and phases 0, 1 and 3 clock nothing in capture. Without
# this, hold repair after the tree met 16,000 checks that no mode makes.
# The forwarded phase clocks are references of the scan ports in shift alone, so they are exclusive
# of tclk as well.
set_clock_groups -logically_exclusive -group {tclk} \
    -group {tclk_phase0 tclk_phase1 tclk_phase3 tclk_phase0_out tclk_phase1_out tclk_phase2_out tclk_phase3_out}

# tclk_phase2 also clocks the pclk registers in capture, whose paths to and from the clk registers on
# tclk are real. The flow leaves their hold to the capture mode's SDC and the ECO stage, so that the
# clk registers of group 2 get no buffers for checks that no mode makes.
set_false_path -hold -from [get_clocks tclk] -to [get_clocks tclk_phase2]
set_false_path -hold -from [get_clocks tclk_phase2] -to [get_clocks tclk]

# The group muxes switch only while tclk is parked, so their select inputs get no clock gating
# check. Sign-off holds the selects by case analysis instead.
set_disable_inferred_clock_gating [get_cells {u_test_clocks.u_*_mux*.u_test_select u_test_clocks.u_*_mux*.u_mode_select}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory views are typical only, so they carry twice the derate of the cells.
set memory_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# port budgets
source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_outside -max 500 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

set output_stream [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$clk_outside -max 625 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 625 $output_stream
set_output_delay {*}$clk_outside -min 0 $output_stream

set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan ports and the static test inputs count from tclk here, not from the phases, because the
# capture input of each group mux carries tclk to the same registers.
set tclk_outside [at_mean_arrival tclk]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$tclk_outside -max 1000 $test_inputs
set_input_delay {*}$tclk_outside -min 0 $test_inputs
set_output_delay {*}$tclk_outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$tclk_outside -min 0 [get_ports {scan_out[*]}]

# In shift the scan ports of group g count from tclk_phase<g>_out at the scan_phase_clk[g] pin, as in
# the shift mode's SDC. That edge leaves the block 400 to 480 ps at SS before the group's registers
# are clocked, so the scan inputs need hold delay that the mean arrival of tclk hides.
foreach group {0 1 2 3} {
    set first [expr {4 * $group}]
    set scan_inputs [get_ports [lmap chain {0 1 2 3} {format "scan_in\[%d\]" [expr {$first + $chain}]}]]
    set scan_outputs [get_ports [lmap chain {0 1 2 3} {format "scan_out\[%d\]" [expr {$first + $chain}]}]]
    set_input_delay -clock tclk_phase${group}_out -max 4000 -add_delay $scan_inputs
    set_input_delay -clock tclk_phase${group}_out -min 0 -add_delay $scan_inputs
    set_output_delay -clock tclk_phase${group}_out -max 4000 -add_delay $scan_outputs
    set_output_delay -clock tclk_phase${group}_out -min 0 -add_delay $scan_outputs
}

# In func the scan inputs keep their hold check against clk, and their setup check to the SI pins is
# no path of that mode, since scan_en is held low there (the func SDC gives the reason).
set_input_delay {*}$clk_outside -min 0 -add_delay [get_ports {scan_in[*]}]

# scan_en and test_mode are static in every mode and change only while tclk is parked, and the
# sign-off SDCs hold them by case analysis. Their delay to 8,000 scan enables is not a path that any
# mode times, so repair leaves them alone. They stay free of case analysis here, so that every clock
# gate passes its clock and shift hold is repaired.
set_false_path -from [get_ports {scan_en test_mode}]

# Both resets are asynchronous at the ports and enter through synchronisers, so they are
# bounded rather than timed against a clock in func. The test modes time rst_n against tclk in
# capture and against the phase of group 2 in shift, with no delay outside, and it missed that hold
# by 38.7 ps and 61.4 ps (run signoff-2). Its hold is therefore repaired here against tclk, as in
# capture. Both test modes time presetn against the mean arrival of the phase of group 2, where it
# missed hold by 49.8 ps (run signoff-3), so it is repaired against that arrival. Paths from presetn
# are never reported with -from, since such a report did not end within 20 minutes.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}] -to [get_clocks {clk pclk}]
set_input_delay {*}$tclk_outside -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival tclk_phase2] -min 0 [get_ports presetn]

# crossings
# clk and pclk are asynchronous. Every path between them ends at a synchroniser or at a
# register that a synchronised handshake qualifies, so each is bounded by one clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

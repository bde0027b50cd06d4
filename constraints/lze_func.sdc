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

# mode
# Functional mode holds both test inputs low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

set_input_delay {*}$clk_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]

# scan_en is held low in func, so every scan flop takes its D input and no value on scan_in reaches
# a register. The setup check from scan_in to the SI pin of its chain's first flop is therefore no
# path of this mode, while that path needs about 500 ps of delay for shift hold against the
# forwarded phase clock. The scan check of make check proves the structure that this rests on:
# each scan_in reaches, through buffers and delay cells alone, only the SI pin of its chain's first
# flop, and the SE pin of every scan flop is driven from scan_en through buffers alone. The hold
# check from scan_in stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Both resets are asynchronous at the ports and enter through synchronisers, so they are
# bounded rather than timed against a clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings
# clk and pclk are asynchronous. Every path between them ends at a synchroniser or at a
# register that a synchronised handshake qualifies, so each is bounded by one clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

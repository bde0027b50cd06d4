# clocks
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
set_clock_uncertainty -setup 75 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# Shift holds test_mode and scan_en high. Each group shifts on its own phase, and the pclk
# registers on the phase of group 2.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The scan ports of group g count from its forwarded phase clock, tclk_phase<g>_out, at the
# scan_phase_clk[g] pin, whose edge leaves the block before the group's registers are clocked. Every
# other interface counts from the mean arrival of the phase of the group that holds its registers:
# the input stream in group 0, the output stream in group 3, APB and both resets in group 2.
source /opt/signoff/sdc.tcl

foreach group {0 1 2 3} {
    set phase_outside [at_mean_arrival tclk_phase$group]
    set first [expr {4 * $group}]
    set scan_inputs [get_ports [lmap chain {0 1 2 3} {format "scan_in\[%d\]" [expr {$first + $chain}]}]]
    set scan_outputs [get_ports [lmap chain {0 1 2 3} {format "scan_out\[%d\]" [expr {$first + $chain}]}]]
    set_input_delay -clock tclk_phase${group}_out -max 4000 $scan_inputs
    set_input_delay -clock tclk_phase${group}_out -min 0 $scan_inputs
    set_output_delay -clock tclk_phase${group}_out -max 4000 $scan_outputs
    set_output_delay -clock tclk_phase${group}_out -min 0 $scan_outputs

    set inputs {}
    set outputs {}
    switch $group {
        0 {
            set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
            set outputs [get_ports s_axis_tready]
        }
        2 {
            set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] rst_n presetn}]
            set outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
        }
        3 {
            set inputs [get_ports m_axis_tready]
            set outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$phase_outside -max 4000 $inputs
        set_input_delay {*}$phase_outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$phase_outside -max 4000 $outputs
        set_output_delay {*}$phase_outside -min 0 $outputs
    }
}

# port hold of the capture mode, for the post-route repair (flow/post_route.tcl)
# The flow SDC times the stream and reset ports against the mean register arrival of clk, as the
# func mode does. The capture mode times them against that of tclk, whose reference register and
# mean differ by a few picoseconds, so a port path can meet hold in the flow's timing and miss it in
# capture. These lines add the capture mode's minimum delays on tclk next to the flow SDC's on clk,
# so that the post-route hold repair, with its margin, meets both. Only minimum delays are added:
# setup at these ports is far from its limit in capture, whose period is twice that of func with the
# same budgets.
# In the flow SDC tclk reaches the clk registers through the group muxes, as in capture, and the
# two clocks are exclusive, so each port path is timed once on each. The scan ports are left out,
# since scan_en is free here and the flow times scan_in against the phase clocks; so are the APB
# ports, whose capture clock tclk_phase2 also reaches the registers of group 2 in this SDC.
source /opt/signoff/sdc.tcl

set tclk_outside [at_mean_arrival tclk]
set_input_delay {*}$tclk_outside -min 0 -add_delay \
    [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready rst_n}]
set_output_delay {*}$tclk_outside -min 0 -add_delay \
    [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]

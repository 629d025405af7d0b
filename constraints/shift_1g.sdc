# CLOCKS
# The tester clocks every chain through the core clock port, and the clock muxes put the AXI and receiver domains on it.
create_clock -name scan_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: the clock muxes pass scan_clk, and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# scan_mode is held at the clock muxes' select pins rather than at its port. Held at the port, it would also hold the
# clock gates' test enables at 1, and the timer then passes no clock edge through a gate, which would leave every gated
# register out of the shift paths. Left free at the gates, their edges pass whatever the enable.
set_case_analysis 1 [get_pins {u_axi_clk_mux.u_select_inv/A u_axi_clk_mux.u_mux/B2}]
set_case_analysis 1 [get_pins {u_rx_clk_mux.u_select_inv/A u_rx_clk_mux.u_mux/B2}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk axi_clk}]
set analog_ports [get_ports {phy_refclk phy_rxp phy_rxn}]
set data_inputs {}
foreach port [all_inputs] {
    if {$port ni $clock_ports && $port ni $analog_ports} { lappend data_inputs $port }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# A quarter of the shift period on every port, the tester's budget.
set scan [at_mean_arrival scan_clk]
set timed_inputs [concat [get_ports s_axil_* -filter "direction == input"] [get_ports m_axis_res_* -filter "direction == input"] [get_ports scan_in*] [get_ports scan_mode]]
set timed_outputs [all_outputs]
set_input_delay {*}$scan -min 0 $timed_inputs
set_input_delay {*}$scan -max 2500 $timed_inputs
set_output_delay {*}$scan -min 0 $timed_outputs
set_output_delay {*}$scan -max 2500 $timed_outputs

# RESETS
# The tester holds both resets released while shifting. They reach only the reset synchronizers, which are not
# scanned, and the gates that drop the port handshakes.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

# PHY
# The PHY is left out of scan. Its recovered clock is not timed while shifting, since the clock mux passes scan_clk
# and the words it launches reach only functional data pins, which shifting ignores.
set_case_analysis 0 [get_pins u_phy/rx_clk]

# Its outputs hold still while its clock is stopped, and reach only the data pins of registers that are not scanned.

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]

# Divided from core_clk outside the block, rising with every second core edge, so the two are timed together.
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

# Recovered by the PHY from its reference clock.
create_clock -name phy_rx_clk -period 16000 [get_pins u_phy/rx_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The core and AXI clock ports may arrive 30 ps apart in either direction at integration.
# That budget is added to every path between the two domains, for setup and hold alike.
set_clock_uncertainty -setup 65 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 65 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 40 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 40 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# MODE
# Functional mode: the clock muxes pass axi_clk and phy_rx_clk, and every flop captures its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# AXI4-LITE
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports s_axil_* -filter "direction == input"]
set axi_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$axi -min 0 $axi_inputs
set_input_delay {*}$axi -max 1000 $axi_inputs
set_output_delay {*}$axi -min 0 $axi_outputs
set_output_delay {*}$axi -max 1000 $axi_outputs

# RESULT STREAM
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports m_axis_res_* -filter "direction == input"]
set stream_outputs [get_ports m_axis_res_* -filter "direction == output"]
set_input_delay {*}$core -min 0 $stream_inputs
set_input_delay {*}$core -max 610 $stream_inputs
set_output_delay {*}$core -min 0 $stream_outputs
set_output_delay {*}$core -max 610 $stream_outputs

# SCAN
# Nothing outside samples the scan ports in this mode. They keep the shift budget's share, a quarter of the period.
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_input_delay {*}$core -max 250 [get_ports scan_in*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max 250 [get_ports scan_out*]

# RESETS
# Asserted asynchronously. The raw inputs reach the reset synchronizers and the gates that drop the port handshakes,
# whose bound includes the port's output delay (111 ps left on the AXI side). The bound is a time, not a core cycle,
# so it stays as in the 900 MHz grade: one core cycle would leave the gate's path nothing beyond the output delay.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# PHY
# Lock and status change with no relation to any clock and are read through synchronizers, bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {u_phy/rx_lock u_phy/status[*]}]
set_false_path -hold -from [get_pins {u_phy/rx_lock u_phy/status[*]}]

# The PHY takes configuration and the link reset on its own clock, with no check against core_clk, so they are only
# bounded to one core period. cfg changes only while link_rst_n is low, or at a core reset in the edge where link_rst_n
# falls, when the receiver is already held in reset. link_rst_n rises at least 37 core cycles after the last change of
# cfg and after its own last fall, so the PHY sees cfg settled and link_rst_n low at two or more of its clock edges.
set_max_delay 1000 -ignore_clock_latency -to [get_pins {u_phy/link_rst_n u_phy/cfg[*]}]
set_false_path -hold -to [get_pins {u_phy/link_rst_n u_phy/cfg[*]}]

# Words cross from phy_rx_clk to core_clk through a Gray-coded FIFO and synchronizers, the receiver reset the other way.
# Each crossing is bounded to one core period, 1,000 ps in this grade.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_rx_clk]
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_rx_clk]

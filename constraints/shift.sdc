# Scan test, shift and capture: core_clk and cfg_clk at 100 MHz, in phase (ps, fF)

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view alone, so they take 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# scan_en carries no case analysis, so the shift (SI) and capture (D) paths of every scan flop are
# timed at the test clock. A constant 1 on an ICG's SE or ENA makes the timer drop the gate's only
# rising GCLK arc, and every register behind the gate would then lose its clock.

# Drivers and loads
set core_inputs [get_ports {up_valid up_data[*] up_k[*] dn*_ready core_rst_n scan_en scan_in[0] scan_in[1]
    scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {up_ready dn*_valid dn*_data[*] dn*_k[*] scan_out[0] scan_out[1] scan_out[2]
    scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cfg_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready cfg_rst_n scan_in[7]}]
set cfg_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[7]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $core_inputs $cfg_inputs [get_ports {core_clk cfg_clk}]]
set_load 10.0 [concat $core_outputs $cfg_outputs]

# core_clk ports, chains 0 to 6 and the link ports
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# cfg_clk ports, chain 7 and the AXI port
set cfg [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# Resets
# Each reset pin is asynchronous and enters only the first stage of its two-flop synchronizer.
# The path keeps a bound of one shift period and has no hold check, because the synchronizer
# resolves a change that lands at any time.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The same reason as above: each synchronizer takes its reset at any time
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

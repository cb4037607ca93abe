# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is timed as data in this mode, against the scan ports' budget
# below: its buffer tree to the SE pins of the scan flops and to the test
# enables of the clock gates, with its hold check, covers the edges at which
# shift turns to capture and back. Both inputs of every scan flop are
# therefore timed here at the shift period.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {fm_* sm_* cf_* cost_*}]
set_load 10 [get_ports {s_axil_* irq}]
set_load 10 [get_ports {rst_n axil_rst_n scan_*}]
set_load 5 [get_ports {clk axil_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the margin.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# scan chains, 15 on clk and chain 15 on axil_clk
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 3000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$axil_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axil_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[15]}]

# Functional ports keep the default budget on their own clock.
set clk_inputs [get_ports {fm_valid fm_data[*] sm_valid sm_data[*] cf_valid cf_data[*] rst_n}]
set clk_outputs [get_ports {fm_ready sm_ready cf_ready cost_valid cost_data[*]}]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready axil_rst_n}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$clk_outside -max 380 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 380 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_input_delay {*}$axil_outside -max 380 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 380 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

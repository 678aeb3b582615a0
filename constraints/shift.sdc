# clocks, both driven by the tester in phase
create_clock -name core_clk -period 40 -waveform {0 20} [get_ports clk]
create_clock -name axi_clk -period 40 -waveform {0 20} [get_ports axi_aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set setup_margin 0.27
set hold_margin 0.05
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# clk and axi_aclk may reach the block's pins up to 150 ps apart, so paths
# between the domains carry that skew on top of the clock margins
set pin_skew 0.15
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -setup [expr {$setup_margin + $pin_skew}] -from $launch -to $capture
    set_clock_uncertainty -hold [expr {$hold_margin + $pin_skew}] -from $launch -to $capture
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# clock gates are held open and the reset ports drive the clear pins directly
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# tester budget, 12 ns each way on every port
set core_inputs [get_ports {fft_valid fft_sym_start fft_index[*] fft_i[*] fft_q[*] rst_n
    scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {ce_valid ce_sym_start ce_index[*] ce_i[*] ce_q[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready axi_aresetn scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[7]}]

set_input_delay {*}$core -max 12.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 12.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$axi -max 12.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 12.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

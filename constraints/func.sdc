# clocks
create_clock -name core_clk -period 7.954 -waveform {0 3.977} [get_ports clk]
# axi_aclk is clk divided by two outside the block, rising on every other clk edge
create_clock -name axi_clk -period 15.908 -waveform {0 7.954} [get_ports axi_aclk]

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

# clock gates follow their enables and the reset synchronizers stay in the path
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # scan flops load functional data, and the flow may set scan_en_free to get hold repair on shift paths
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# fft engine
set fft_inputs [get_ports {fft_valid fft_sym_start fft_index[*] fft_i[*] fft_q[*]}]
set_input_delay {*}$core -max 3.6 $fft_inputs
set_input_delay {*}$core -min 0.0 $fft_inputs

# channel estimator
set ce_outputs [get_ports {ce_valid ce_sym_start ce_index[*] ce_i[*] ce_q[*]}]
set_output_delay {*}$core -max 4.6 $ce_outputs
set_output_delay {*}$core -min 0.0 $ce_outputs

# axi4-lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 9.1 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 9.1 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# resets, each into its own domain's synchronizer
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi -max 3.0 [get_ports axi_aresetn]
set_input_delay {*}$axi -min 0.0 [get_ports axi_aresetn]

# scan, chain 7 in the axi domain
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$axi -max 3.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]

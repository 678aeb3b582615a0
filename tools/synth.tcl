lassign $argv top sdc out_dir file_list macros

set_thread_count 4

# slow corner, standard cells first because the first library sets the units
# the cell library is the flow platform's copy, which layout and sign-off time with
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wire estimate from the process instead of the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# scan flops, lockup latches and delay cells come from later steps, and
# clock gates only from their wrapper
set_dont_use {
    sg13g2_sdf* sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

set list_file [open $file_list]
set sources [split [string trim [read $list_file]] "\n"]
close $list_file
read_rtl -top $top {*}$sources

# registers keep their names, constant and equal ones too, so that the
# netlist pairs with the rtl register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# an always-enabled clock gate would otherwise be swept, and the scan bypass
# multiplexer would be rebuilt of gates (MAP-008)
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *]

# register enables become clock gates; their test enable is tied low here
# and moved to scan_mode when the scan flops go in
set_clock_gating -cells sg13g2_slgcp_1

# without the rewrites that eqcheck finds hardest: the netlist of the default
# build left 174 compare points of squares and sums undecided after an hour
synthesize -provable -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/$top.v

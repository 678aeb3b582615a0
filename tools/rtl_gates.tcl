lassign $argv top out file_list macros boxes

set_thread_count 4

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set list_file [open $file_list]
set sources [split [string trim [read $list_file]] "\n"]
close $list_file

set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources

# every register of the text stays under its own name, so that the proof pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# generic gates straight after bit blasting, before any gate optimisation or mapping (the name
# must end in .gates.v, which picks that form of the dump)
synthesize -dump blast=$out -stop_after blast

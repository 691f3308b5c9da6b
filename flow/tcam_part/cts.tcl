source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

open_stage place {slow fast}
read_constraints $::env(SDC_FILE)
read_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set reports [stage_dir cts]

# a buffer at every port
buffer_ports
detailed_placement

# The memories stay sinks of the register tree, which balances them with the
# registers. Hung on the nearest ungated leaf after the tree was built, they
# were clocked up to 2 ns late, because their ungated registers stand at the
# inner corner.
set cts_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer]
run_hook cts
clock_tree_synthesis {*}$cts_options

# constraints again, now against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $reports/skew_before_repair.rpt
report_wns > $reports/before_repair.rpt
report_tns >> $reports/before_repair.rpt
report_worst_slack -min >> $reports/before_repair.rpt

# repairs
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
run_hook cts_end

# reports
set summary $reports/summary.rpt
set stream [open $summary w]
close $stream
report_design_area >> $summary
report_wns >> $summary
report_tns >> $summary
report_worst_slack -max >> $summary
report_worst_slack -min >> $summary
report_clock_skew >> $summary
report_checks -path_delay max -group_path_count 20 -format full_clock > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock > $reports/hold.rpt

save_stage cts
exit

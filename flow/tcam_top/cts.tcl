source [file join [file dirname [info script]] settings.tcl]
set stage cts
start_stage $stage
load_stage place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# The action memories stay sinks of the pipe clock's tree, which gives each a
# leaf of its own among the registers that feed and read it.
set cts_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer]
hook cts
clock_tree_synthesis {*}$cts_options

# constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $results/$stage/clock_arrivals_tree.rpt
set report $results/$stage/before_repair.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report

# repairs
set port_clocks [port_register_clocks]
set_clock_uncertainty -hold $port_hold_uncertainty $port_clocks
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
unset_clock_uncertainty -hold $port_clocks
detailed_placement
check_placement -verbose -report_file_name $results/$stage/check_placement.rpt

# reports
estimate_parasitics -placement
report_clock_arrivals $results/$stage/clock_arrivals.rpt
report_stage_timing $results/$stage
hook cts_end
save_stage $stage

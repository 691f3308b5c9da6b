source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

open_stage cts {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
run_hook route

set reports [stage_dir route]

# global route
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_wns > $reports/global_route.rpt
report_tns >> $reports/global_route.rpt
report_worst_slack -min >> $reports/global_route.rpt

# repairs on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
global_connect
check_supplies
estimate_parasitics -global_routing
report_wns >> $reports/global_route.rpt
report_tns >> $reports/global_route.rpt
report_worst_slack -min >> $reports/global_route.rpt
run_hook global_route_end

# detailed route
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $reports/drc.rpt
run_hook route_end

check_placement -verbose
save_stage route

# timing on extracted wires
# The database and the DEF are written first, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
write_spef [stage_file route .spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file route .spef]
}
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
exit

source [file join [file dirname [info script]] settings.tcl]
set stage route
start_stage $stage
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
hook route

# global route
# A route with overflow stops the stage here.
global_route -congestion_report_file $results/$stage/congestion.rpt -verbose
estimate_parasitics -global_routing
set report $results/$stage/global_route.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report

# repairs on global routes
set port_clocks [port_register_clocks]
set_clock_uncertainty -hold $port_hold_uncertainty $port_clocks
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
check_placement -verbose -report_file_name $results/$stage/check_placement.rpt
global_route -end_incremental

# detailed route
# Signals stay on M2 to M7, and M8 and M9 carry the supply alone.
set markers $results/$stage/drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
hook route_repair
unset_clock_uncertainty -hold $port_clocks

set violations 0
if {[file exists $markers]} {
  set stream [open $markers]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
set stream [open $results/$stage/drc_count.rpt w]
puts $stream "router violations: $violations"
close $stream

save_stage $stage

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$stage/$design.spef
read_spef $results/$stage/$design.spef
report_clock_arrivals $results/$stage/clock_arrivals.rpt
report_stage_timing $results/$stage
hook route_end

if {$violations > 0} {
  error "$violations router violations are left, see $markers"
}

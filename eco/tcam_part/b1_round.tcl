source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/tcam_part/settings.tcl
source [file dirname [info script]]/../c0.tcl
source [file dirname [info script]]/../spares.tcl

# B1 round of the partition
# The partition's function does not change in B1. The round adds spare cells
# to B0's final database, timed on the parasitics that sign-off extracted
# from it, and routes their tie nets.
set round round1
set dir [stage_dir $round]

read_libraries {slow fast}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use {*_ASAP7_75t_SL}]
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner [string map [list CORNER $tag] $::env(START_SPEF)]
}

set report_setup_bound 20
set report_hold_bound 10
endpoint_classes max $report_setup_bound $dir/setup_before.rpt
endpoint_classes min $report_hold_bound $dir/hold_before.rpt
freeze_start

# spare cells
remove_fillers
global_route -start_incremental
# The grid's x pitch is a third of the macro columns' period (114.264 um),
# from the middle of the first channel, so that its points fall in the three
# channels and in the open logic below the fifth and sixth columns. Points on
# macros and their blockages drop out.
spare_insert [spare_grid 59.23 17.0 38.088 34.0]
spare_legalise
spare_hold
check_placement -verbose
global_route -end_incremental

# The route hook repairs on extracted wires with B0's margins, where an end
# needs it.
set ::eco_setup_margin 15
set ::eco_hold_margin 12
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $dir/drc.rpt
run_hook eco_route_end
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

puts "changes from B0: [report_changes $dir/changes.rpt]"
puts [format "spares: farthest cell %.1f um from a cluster" [spare_report $dir/spares.rpt]]
puts [format "SLVT share: %.2f%%" [slvt_share]]
puts [format "changes from A0: %.2f%%" [check_budget $::env(A0_NETLIST) 0 6.0 $dir/budget.rpt]]

set final [stage_dir final]
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] [stage_file final .v]
save_stage final

set kit [kit_dir]
set command [list $::env(PYTHON) scripts/merge_gds.py --def [stage_file final .def] \
  --tech $kit/KLayout/asap7.lyt --out [stage_file final .gds] --allow-empty {fakeram.*}]
foreach file [kit_lef_files] {
  lappend command --lef $file
}
foreach vt $vt_tags {
  lappend command --gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec {*}$command > $final/merge_gds.log 2>@1

# after, on extracted wires
extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
write_spef [stage_file $round .spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file $round .spef]
}
endpoint_classes max $report_setup_bound $dir/setup_after.rpt
endpoint_classes min $report_hold_bound $dir/hold_after.rpt
report_worst_slack -max > $dir/slack_after.rpt
report_worst_slack -min >> $dir/slack_after.rpt
exit

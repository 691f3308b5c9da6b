source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/tcam_part/settings.tcl
source [file dirname [info script]]/../common.tcl

set round round1
set dir [stage_dir $round]

# start: A0's routed database, timed on sign-off's parasitics
read_libraries {slow fast}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
# Repairs use no SLVT, so that its share stays as in A0.
set_dont_use [concat $dont_use {*_ASAP7_75t_SL}]
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner [string map [list CORNER $tag] $::env(START_SPEF)]
}

set report_setup_bound 20
set report_hold_bound 10
endpoint_classes max $report_setup_bound $dir/setup_before.rpt
endpoint_classes min $report_hold_bound $dir/hold_before.rpt
freeze_start

# Vt swaps
# Each end under the setup target first gets faster cells on its worst path,
# where hold allows.
set eco_setup_target 25
set eco_setup_margin 15
set eco_hold_margin 12
set ends [lmap path [late_paths max $eco_setup_target $dir/late_before.rpt] {lindex $path 1}]
swap_late_paths $ends $eco_setup_target $eco_hold_margin
set setup_left [llength [late_paths max $eco_setup_margin $dir/late_after_swaps.rpt]]
set hold_left [llength [late_paths min $eco_hold_margin $dir/early_after_swaps.rpt]]
puts "after the swaps: $setup_left ends under the setup margin, $hold_left under the hold margin"

# repair
# Only where swaps are not enough are cells sized, added and moved, and the
# changed nets routed again. Otherwise every wire and filler stays.
if {$setup_left > 0 || $hold_left > 0} {
  remove_fillers
  global_route -start_incremental
  set ::eco_setup_options [list -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp]
  set ::eco_hold_options [list -hold -hold_margin $eco_hold_margin -skip_pin_swap]
  run_hook eco_repair
  repair_timing {*}$::eco_setup_options
  repair_timing {*}$::eco_hold_options
  legalise_changed
  check_placement -verbose
  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $dir/drc.rpt
  run_hook eco_route_end
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_supplies
}
puts "changes: [report_changes $dir/changes.rpt]"

# The round's database is the revision's final one.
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

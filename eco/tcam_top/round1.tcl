source [file join [file dirname [info script]] .. .. flow tcam_top settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

set round round1
start_stage $round
set dir $results/$round

# start: A0's routed database on the partition's B0 views, timed on
# sign-off's parasitics
read_timing
read_db [setting START_DB build/tcam_top/final/tcam_top.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
# Repairs use no SLVT, so that its share stays as in A0.
set_dont_use [concat $dont_use {*_ASAP7_75t_SL}]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner [string map [list CORNER $tag] $::env(START_SPEF)]
}

set report_setup_bound 20
set report_hold_bound 10
endpoint_classes max $report_setup_bound $dir/setup_before.rpt
endpoint_classes min $report_hold_bound $dir/hold_before.rpt
freeze_start

# Vt swaps
# The ends under the setup target are mostly port registers, whose paths hold
# the hold buffers that A0 placed for its wider port margin. Swapping them to
# LVT takes back hold slack that sign-off does not need.
set eco_setup_target 20
set eco_setup_margin 15
set eco_hold_margin $hold_margin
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
  hook eco_repair
  repair_timing {*}$::eco_setup_options
  repair_timing {*}$::eco_hold_options
  buffer_bare_ports
  legalise_changed
  check_placement -verbose -report_file_name $dir/check_placement.rpt
  global_route -end_incremental

  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer
  hook eco_route_end
  filler_placement $filler_cells
  global_connect
  check_placement -verbose -report_file_name $dir/check_placement_filled.rpt
}
puts "changes: [report_changes $dir/changes.rpt]"

# The round's database is the revision's final one.
set stage final
start_stage $stage
save_stage $stage
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $results/$stage/$design.v

set gds_files [list $part_gds]
foreach vt {R L SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set command [list [setting PYTHON python3] scripts/merge_gds.py --def $results/$stage/$design.def \
  --tech $platform_dir/KLayout/asap7.lyt --out $results/$stage/$design.gds --allow-empty {fakeram.*}]
foreach lef [concat [list $tech_lef] $cell_lefs [list $action_lef $part_lef]] {
  lappend command --lef $lef
}
foreach gds $gds_files {
  lappend command --gds $gds
}
exec {*}$command > $results/$stage/merge_gds.log 2>@1

# after, on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$design.spef
read_spef $dir/$design.spef
endpoint_classes max $report_setup_bound $dir/setup_after.rpt
endpoint_classes min $report_hold_bound $dir/hold_after.rpt
report_worst_slack -max > $dir/slack_after.rpt
report_worst_slack -min >> $dir/slack_after.rpt
exit

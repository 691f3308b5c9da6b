source [file join [file dirname [info script]] .. .. flow tcam_top settings.tcl]
source [file join [file dirname [info script]] .. c0.tcl]

# C0 round of the top
# The round starts from the routed database before it (B0's final one for the
# first round) on the partition's C0 views, timed on the parasitics that
# sign-off extracted from that database. It writes its database as the stage
# final of its own folder and its reports beside it.
# The route hook writes its check into the round's folder, named by ::round.
set round eco
start_stage $round
set dir $results/$round

read_timing
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
# Repairs size and buffer with RVT and LVT cells. SLVT comes only from the
# swaps, which count it against the cap.
set_dont_use [concat $dont_use {*_ASAP7_75t_SL}]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner [string map [list CORNER $tag] $::env(START_SPEF)]
}

set report_setup_bound 20
set report_hold_bound 10
set report_class_bound 200
c0_endpoint_classes max $report_setup_bound $dir/setup_before.rpt
c0_endpoint_classes min $report_hold_bound $dir/hold_before.rpt
# every class with its worst end, for the plan
c0_endpoint_classes max $report_class_bound $dir/classes_before.rpt
worst_paths_report max 20 $dir/worst_before.rpt
puts [format "SLVT share before: %.2f%%" [slvt_share]]
freeze_start

# Vt swaps
set eco_setup_target [round_setting ECO_SETUP_TARGET 10]
set eco_setup_margin [round_setting ECO_SETUP_MARGIN 6]
set eco_hold_margin [round_setting ECO_HOLD_MARGIN $hold_margin]
set slvt_cap [round_setting SLVT_CAP 30]
set budget_pct [round_setting ECO_BUDGET_PCT 6.0]
set ends [lmap path [late_paths max $eco_setup_target $dir/late_before.rpt] {lindex $path 1}]
# The ends under the target are port registers behind chains of hold
# buffers. Each change counts against the budget, so the slowest cells of
# each path go straight to SLVT ("gain"); "steps" takes RVT to LVT first.
if {[round_setting SWAPS gain] eq "gain"} {
  swap_by_gain $ends $eco_setup_target $eco_hold_margin $slvt_cap
} else {
  swap_two_steps $ends $eco_setup_target $eco_hold_margin $slvt_cap
}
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
  # Without -allow_congestion the router stops the round on any overflow
  # left, so detailed routing starts only from a clean global route.
  global_route -end_incremental

  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer
  hook eco_route_end
  filler_placement $filler_cells
  global_connect
  check_placement -verbose -report_file_name $dir/check_placement_filled.rpt
}
set changes [report_changes $dir/changes.rpt]
puts "changes: $changes"
puts [format "SLVT share after: %.2f%%" [slvt_share]]
puts [format "changes from A0: %.2f%%" [check_budget $::env(A0_NETLIST) [dict get $changes moved] $budget_pct $dir/budget.rpt]]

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
c0_endpoint_classes max $report_setup_bound $dir/setup_after.rpt
c0_endpoint_classes min $report_hold_bound $dir/hold_after.rpt
c0_endpoint_classes max $report_class_bound $dir/classes_after.rpt
worst_paths_report max 20 $dir/worst_after.rpt
report_worst_slack -max > $dir/slack_after.rpt
report_worst_slack -min >> $dir/slack_after.rpt
exit

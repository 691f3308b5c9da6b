# laypnr's own commands, called by the top's layout scripts at named points

proc hook_place {} {
  # The arms hold few cells in a large core, so area is cheap against period.
  # Ends that the repair can't close don't stop it on the others.
  set_opt_config -area_per_period 10 -close_reachable 1

  # header bus between its two stages on the upper layers
  set_net_routing -layers M5-M7 [get_nets -of_objects [get_pins -of_objects [get_cells *hdr_stage1_q*] -filter "direction == output"]]
}

proc hook_place_end {} {
  report_failing_paths -format tsv -bits -slack_max 0 -file $::results/place/failing_paths.tsv
}

# The tree builder spends skew on timing unless it is bounded.
proc hook_cts {} {
  lappend ::cts_options -max_skew $::cts_max_skew -max_slew $::cts_max_slew
}

proc hook_cts_end {} {
  report_failing_paths -format tsv -bits -slack_max 0 -file $::results/cts/failing_paths.tsv
}

# Setup and hold are repaired again on extracted wires, with the margins of
# the earlier stages, and the router's checker then counts what is left.
proc hook_route_repair {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
  detailed_route -check_only -output_drc $::results/route/drc.rpt
}

proc hook_route_end {} {
  report_failing_paths -format tsv -bits -slack_max 0 -file $::results/route/failing_paths.tsv
}

# The router's checker runs again once the fillers and decaps stand.
proc hook_final {} {
  set markers $::results/final/drc.rpt
  detailed_route -check_only -output_drc $markers
  set stream [open $markers]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if {$violations > 0} {
    error "$violations router violations after fill, see $markers"
  }
}

# ECO rounds
# Setup repair copies no register and moves no start cell, because B0 adds no
# flop and keeps the clock tree. Hold repair pads only the ends that miss its
# margin, since A0 already meets hold at sign-off.
proc hook_eco_repair {} {
  lappend ::eco_setup_options -skip_cell_moves -copy_registers off
  lappend ::eco_hold_options -hold_missed_only
}

proc hook_eco_route_end {} {
  repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
  detailed_route -check_only -output_drc $::results/$::round/drc.rpt
}

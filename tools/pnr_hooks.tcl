# laypnr's own commands, called by the layout scripts at named points

proc hook_place_end {} {
  set reports $::env(BUILD_DIR)/place
  report_failing_paths -format tsv -bits -slack_max 0 -file $reports/failing_paths.tsv
}

# The tree builder spends skew on timing unless it is bounded.
proc hook_cts {} {
  lappend ::cts_options -max_skew $::cts_max_skew
}

# Setup and hold margins are repaired once more on extracted wires, and the
# nets that the repair touches are routed again.
proc hook_route_end {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file [kit_dir]/rcx_patterns.rules]
}

# ECO rounds
# Setup repair copies no register and moves no start cell, because B0 adds no
# flop and keeps the clock tree. Hold repair pads only the ends that miss its
# margin, since A0 already meets hold at sign-off.
proc hook_eco_repair {} {
  lappend ::eco_setup_options -skip_cell_moves -copy_registers off
  lappend ::eco_hold_options -hold_missed_only
}

# As in A0's route stage, the margins are repaired once more on extracted
# wires, and the nets that the repair touches are routed again.
proc hook_eco_route_end {} {
  repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file [kit_dir]/rcx_patterns.rules]
}

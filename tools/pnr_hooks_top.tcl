# laypnr's own commands, called by the top's layout scripts at named points

proc hook_place {} {
  # header bus between its two stages on the upper layers
  set_net_routing -layers M5-M7 [get_nets -of_objects [get_pins -of_objects [get_cells *hdr_stage1_q*] -filter "direction == output"]]
}

proc hook_place_end {} {
  report_failing_paths -format tsv -bits -slack_max 0 -file $::results/place/failing_paths.tsv
}

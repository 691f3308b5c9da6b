# laypnr's own commands, called by the layout scripts at named points

proc hook_place_end {} {
  set reports $::env(BUILD_DIR)/place
  report_failing_paths -format tsv -bits -slack_max 0 -file $reports/failing_paths.tsv
}

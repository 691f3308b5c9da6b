source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# One session a corner: with several corners loaded, a corner's view can take
# another's clock-to-output.
set corner $::env(CORNER)

if {$corner eq "lef"} {
  open_stage final {}
  write_abstract_lef -bloat_occupied_layers [stage_file final .lef]
  exit
}

open_stage final $corner

# The constraints are read with set_driving_cell passed over, because the
# model would count the clock port's driver into every arc.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_plain_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::sdc_plain_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# parasitics of this corner
set dir [stage_dir views]
extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
write_spef $dir/${design}_$corner.spef
read_spef $dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
exit

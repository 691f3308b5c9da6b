source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# One session a view: with several corners loaded, a corner's view can take
# another's clock-to-output.
set corner $::env(CORNER)
set dir [stage_dir abstract]

if {$corner eq "lef"} {
  open_stage place {}
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  exit
}

open_stage place $corner

# The constraints are read with set_driving_cell passed over, because the
# model would count the clock port's driver into every arc.
rename ::set_driving_cell ::sdc_plain_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::sdc_plain_set_driving_cell ::set_driving_cell

read_kit_rc
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
exit

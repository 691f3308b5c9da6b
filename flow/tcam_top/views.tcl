source [file join [file dirname [info script]] settings.tcl]

# One session a corner, as for the partition's views.
set corner $::env(CORNER)
set dir $results/views
file mkdir $dir

if {$corner eq "lef"} {
  foreach lef [concat [list $tech_lef] $cell_lefs [list $action_lef $part_lef]] {
    read_lef $lef
  }
  read_db $results/final/$design.odb
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  exit
}

# libraries of this corner
# The action memories have a typical view only, which serves every corner.
set tag [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach lib $slow_libs {
  read_liberty -corner $corner [string map [list _SS_ _${tag}_] $lib]
}
read_liberty -corner $corner $action_lib
read_liberty -corner $corner [setting PART_VIEW ""]
read_db $results/final/$design.odb

# The constraints are read with set_driving_cell passed over, because the
# model would count the clock port's driver into every arc.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_plain_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints
rename ::set_driving_cell {}
rename ::sdc_plain_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# parasitics of this corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/${design}_$corner.spef
read_spef $dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
exit

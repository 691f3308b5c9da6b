source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

open_stage route {}
run_hook finish

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

set dir [stage_dir final]
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] [stage_file final .v]
save_stage final

# layout
# The match memories have no layout in the kit, so their cells stay empty.
set kit [kit_dir]
set command [list $::env(PYTHON) scripts/merge_gds.py --def [stage_file final .def] \
  --tech $kit/KLayout/asap7.lyt --out [stage_file final .gds] --allow-empty {fakeram.*}]
foreach file [kit_lef_files] {
  lappend command --lef $file
}
foreach vt $vt_tags {
  lappend command --gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec {*}$command > $dir/merge_gds.log 2>@1
exit

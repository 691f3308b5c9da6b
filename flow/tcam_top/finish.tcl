source [file join [file dirname [info script]] settings.tcl]
set stage final
start_stage $stage
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
if {$part_gds eq "" || ![file exists $part_gds]} {
  error "no layout of $part_master at '$part_gds': the top is finished on the routed partition only"
}

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $results/$stage/check_placement.rpt
hook final

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage $stage
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $results/$stage/$design.v

# layout
# The action memories have no layout of their own in the kit.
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

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$stage/$design.spef
read_spef $results/$stage/$design.spef
report_clock_arrivals $results/$stage/clock_arrivals.rpt
report_stage_timing $results/$stage
report_clock_skew > $results/$stage/clock_skew.rpt

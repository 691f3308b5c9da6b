source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

open_stage route {}
run_hook finish

# unloaded cells
# Stitching the chains leaves the tie cell that held scan_out low in the RTL
# with no load, so every cell whose outputs drive nothing is removed.
set block [ord::get_db_block]
set unloaded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      set loaded 1
    }
  }
  if {$outputs > 0 && !$loaded} {
    lappend unloaded $inst
  }
}
set stream [open [file join [stage_dir final] unloaded_cells.rpt] w]
foreach inst $unloaded {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
puts $stream "[llength $unloaded] cells removed"
close $stream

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

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# One session a corner: with several corners loaded, a corner's view can take
# another's clock-to-output.
set corner $::env(CORNER)

if {$corner eq "lef"} {
  open_stage final {}

  # supply pins in segments
  # A level above draws this block's current at the centre of each supply pin
  # shape in its drop analysis. Each strap is therefore given as 16 segments,
  # which overlap by a via's width so that every crossing strap above lands
  # wholly on one, and the current is drawn along the straps as the cells
  # draw it. This session does not save the database.
  set block [ord::get_db_block]
  set segments 16
  set overlap [dbu 1.08]
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          set step [expr {($x1 - $x0) / $segments}]
          for {set i 0} {$i < $segments} {incr i} {
            set left [expr {max($x0, $x0 + $i * $step - $overlap / 2)}]
            set right [expr {$i == $segments - 1 ? $x1 : min($x1, $x0 + ($i + 1) * $step + $overlap / 2)}]
            odb::dbBox_create $bpin $layer $left $y0 $right $y1
          }
        }
        $bpin setPlacementStatus FIRM
      }
    }
  }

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

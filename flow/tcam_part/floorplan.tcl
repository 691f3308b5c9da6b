source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

read_kit slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FILE)
run_hook floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports [stage_dir floorplan]
check_unconstrained $reports/unconstrained.rpt

# scan twins
proc scan_twin {master} {
  if {![regexp {^([A-Za-z]+x\d+)(_.*)$} [$master getName] -> kind suffix]} {
    return ""
  }
  if {![dict exists $::scan_twins $kind]} {
    return ""
  }
  return [[ord::get_db] findMaster [dict get $::scan_twins $kind]$suffix]
}

proc keeps_plain {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::scan_keep_plain {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# area, with each flop at its scan twin's size
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![keeps_plain $inst]} {
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set macros [macro_insts]
set macro [[lindex $macros 0] getMaster]
set macro_width [microns [$macro getWidth]]
set macro_height [microns [$macro getHeight]]

# outline
# The height is the macro stack, one gap a row, the last at the inner edge.
# The width then gives the planned utilisation.
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set core_height [round_up [expr {$macro_rows * ($macro_height + $macro_row_gap)}] $die_step_y]
set core_needed [expr {($macro_area + $cell_area) / $target_utilisation}]
set core_width [round_up [expr {$core_needed / $core_height}] $die_step_x]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]] \
  -site $site
source [kit_dir]/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# macro columns
# Columns 0 to 5 run west to east in three pairs, each pair facing its channel:
# even columns are MY with pins east, odd columns R0 with pins west.
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set channel_width [expr {($core_width - 6 * $macro_width) / 3}]
proc on_site {value direction} {
  set steps [expr {($value - $::core_x0) / $::site_width}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {$::core_x0 + $steps * $::site_width}]
}
# Back-to-back columns stand apart by the widest spacing that the tech asks
# between the memories' obstructions, which are wide metal on every layer
# that they block.
set macro_spacing 0.0
foreach box [$macro getObstructions] {
  set layer [$box getTechLayer]
  set width [expr {min([$box getDX], [$box getDY])}]
  set length [expr {max([$box getDX], [$box getDY])}]
  set macro_spacing [expr {max($macro_spacing, [microns [$layer getSpacing $width $length]])}]
}

set column_x {}
set x $core_x0
for {set pair 0} {$pair < 3} {incr pair} {
  lappend column_x $x
  if {$pair < 2} {
    set east [on_site [expr {$x + $macro_width + $channel_width}] down]
  } else {
    set east [on_site [expr {$core_x1 - $macro_width}] down]
  }
  lappend column_x $east
  set x [on_site [expr {$east + $macro_width + $macro_spacing}] up]
}

# macro rows, north to south
set row_y {}
for {set row 0} {$row < $macro_rows} {incr row} {
  lappend row_y [expr {$core_y1 - ($row + 1) * $macro_height - $row * $macro_row_gap}]
}

# macros by slice and half
# Channels 1 and 2 hold halves A and B of slices 0 to 11, two slices a row. The
# running AND starts at the far, northern edge with the highest slice, as the
# RTL builds it, and ends at the channel-end registers at the inner edge.
# Channel 3 holds slices 12 to 15 of both halves in its four northern rows, and
# its two southern rows are left to the match register and priority encoder at
# the inner corner.
set placed {}
set macro_table {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $macro_slice_half $name -> slice half_name]} {
    error "macro $name has no slice and half in its name"
  }
  set half [lsearch -exact $macro_halves $half_name]
  if {$slice > 15 || $half < 0 || [dict exists $placed $slice,$half]} {
    error "macro $name gives slice $slice half $half_name, which is out of range or taken"
  }
  dict set placed $slice,$half $name
  if {$slice < 12} {
    set column [expr {2 * $half + $slice % 2}]
    set row [expr {(11 - $slice) / 2}]
  } else {
    set column [expr {4 + $half}]
    set row [expr {15 - $slice}]
  }
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set column_of($inst) $column
  $inst setPlacementStatus FIRM
  lappend macro_table [list $name $slice [expr {$half ? "B" : "A"}] [expr {$column / 2 + 1}] $column $row $orient $x $y]
}
if {[dict size $placed] != 32} {
  error "found [dict size $placed] match macros, not 32"
}

# keep-outs over plain gaps
# Core and macro edges cut the core into cells. A free cell lies in a logic
# region if a free rectangle wider and taller than the limit holds it; every
# other free cell lies in a gap without logic.
set xs [list $core_x0 $core_x1]
set ys [list $core_y0 $core_y1]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  lappend boxes $box
  lappend xs [lindex $box 0] [lindex $box 2]
  lappend ys [lindex $box 1] [lindex $box 3]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
for {set j 0} {$j <= $rows} {incr j} {
  set taken(0,$j) 0
}
for {set i 0} {$i <= $columns} {incr i} {
  set taken($i,0) 0
}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
    set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
    set free($i,$j) 1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        set free($i,$j) 0
        break
      }
    }
    set logic($i,$j) 0
    set taken([expr {$i + 1}],[expr {$j + 1}]) [expr {!$free($i,$j) + $taken($i,[expr {$j + 1}]) + $taken([expr {$i + 1}],$j) - $taken($i,$j)}]
  }
}
for {set i0 0} {$i0 < $columns} {incr i0} {
  for {set i1 $i0} {$i1 < $columns} {incr i1} {
    if {[lindex $xs [expr {$i1 + 1}]] - [lindex $xs $i0] <= $plain_gap_limit} {
      continue
    }
    for {set j0 0} {$j0 < $rows} {incr j0} {
      for {set j1 $j0} {$j1 < $rows} {incr j1} {
        if {[lindex $ys [expr {$j1 + 1}]] - [lindex $ys $j0] <= $plain_gap_limit} {
          continue
        }
        set a [expr {$i1 + 1}]
        set b [expr {$j1 + 1}]
        if {$taken($a,$b) - $taken($i0,$b) - $taken($a,$j0) + $taken($i0,$j0) > 0} {
          break
        }
        for {set j $j0} {$j <= $j1} {incr j} {
          for {set i $i0} {$i <= $i1} {incr i} {
            set logic($i,$j) 1
          }
        }
      }
    }
  }
}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set plain($i,$j) [expr {$free($i,$j) && !$logic($i,$j)}]
  }
}

# merge plain cells into rectangles, by row and then by equal spans
set spans {}
for {set j 0} {$j < $rows} {incr j} {
  set row_spans {}
  for {set i 0} {$i < $columns} {incr i} {
    if {!$plain($i,$j)} {
      continue
    }
    set start $i
    while {$i < $columns - 1 && $plain([expr {$i + 1}],$j)} {
      incr i
    }
    lappend row_spans [list $start $i]
  }
  lappend spans $row_spans
}
set gap_boxes {}
set open {}
for {set j 0} {$j <= $rows} {incr j} {
  set row_spans [expr {$j < $rows ? [lindex $spans $j] : {}}]
  set next {}
  foreach {span low} $open {
    if {[lsearch -exact $row_spans $span] >= 0} {
      dict set next $span $low
    } else {
      lassign $span i0 i1
      lappend gap_boxes [list [lindex $xs $i0] [lindex $ys $low] [lindex $xs [expr {$i1 + 1}]] [lindex $ys $j]]
    }
  }
  foreach span $row_spans {
    if {![dict exists $next $span]} {
      dict set next $span $j
    }
  }
  set open $next
}
foreach box $gap_boxes {
  create_blockage -region $box
}

# hold buffer room beside the address and control pins
set hold_buffer_area [expr {[microns [[[ord::get_db] findMaster $hold_buffer] getWidth]] * $row_height}]
set hold_strips 0
foreach inst $macros {
  set transform [$inst getTransform]
  set y0 1e9
  set y1 -1e9
  set pins 0
  set pin_x {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $macro_hold_pins {
      if {[string match $pattern $pin]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr pins
    set box [$iterm getBBox]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
    set pin_x [microns [$box xMin]]
  }
  if {$pins == 0} {
    error "no pins of [$inst getName] match $macro_hold_pins"
  }
  set y0 [expr {$y0 - $macro_halo_x}]
  set y1 [expr {$y1 + $macro_halo_x}]
  set width [expr {$pins * $hold_buffers_per_pin * $hold_buffer_area / (($y1 - $y0) * $hold_strip_density)}]
  set width [round_up $width $site_width]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[microns [$box xMax]] + $macro_halo_x}]
    set region [list $x0 $y0 [expr {$x0 + $width}] $y1]
  } else {
    set x1 [expr {[microns [$box xMin]] - $macro_halo_x}]
    set region [list [expr {$x1 - $width}] $y0 $x1 $y1]
  }
  create_blockage -region $region -soft
  incr hold_strips
}

# inner corner
# The input registers, the match and mask registers, the priority encoder and
# the result registers are kept to the free rows at the inner corner, beside
# the pins, so the encoder's tree stays short. They are found from the ports
# and the memories' outputs.
set corner_y1 $core_y1
foreach inst $macros {
  if {$column_of($inst) >= 4} {
    set corner_y1 [expr {min($corner_y1, [microns [[$inst getBBox] yMin]])}]
  }
}
set corner_x0 $core_x0
foreach inst $macros {
  set box [$inst getBBox]
  if {[microns [$box yMin]] < $corner_y1} {
    set corner_x0 [expr {max($corner_x0, [microns [$box xMax]])}]
  }
}
set corner_box [list [expr {$corner_x0 + $macro_halo_x}] $core_y0 $core_x1 [expr {$corner_y1 - $macro_halo_y}]]

set macro_outputs [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "direction == output"]
set channel_registers [get_cells -of_objects [get_fanout -from $macro_outputs -endpoints_only -flat]]
set channel_outputs [get_pins -of_objects $channel_registers -filter "direction == output"]
set match_inputs [get_fanout -from $channel_outputs -endpoints_only -flat]
set match_registers [get_cells -of_objects $match_inputs]
set sources [get_cells -quiet -of_objects [get_fanin -to $match_inputs -startpoints_only -flat]]
set result_outputs {}
foreach port [get_ports [all_outputs]] {
  if {![string match "$scan_out_port*" [get_full_name $port]]} {
    lappend result_outputs $port
  }
}
set result_registers [get_cells -quiet -of_objects [get_fanin -to $result_outputs -startpoints_only -flat]]
set result_inputs [get_pins -of_objects $result_registers -filter "direction == input"]
set encoder [get_fanin -to $result_inputs -only_cells -flat]
set input_registers [get_cells -quiet -of_objects [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]]
set members {}
foreach cell [concat $input_registers $match_registers $sources $result_registers $encoder] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    dict set members [$inst getName] $inst
  }
}
foreach cell $channel_registers {
  dict unset members [[$block findInst [get_full_name $cell]] getName]
}
# Each memory's own P0 registers stay free, so that they are placed beside it.
foreach name [dict keys $members] {
  if {[string match $slot_register_pattern $name]} {
    dict unset members $name
  }
}
set region [odb::dbRegion_create $block inner_corner]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $corner_box {dbu $value}]
set group [odb::dbGroup_create $region inner_corner]
dict for {name inst} $members {
  $group addInst $inst
}

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# pins at the inner corner
# South pins run west from the south-east corner and east pins north from it,
# each port in bit order. The east edge starts a slot up, so the clock pin is
# the one nearest the corner.
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend ports $base [list $index $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}
set pin_table {}
foreach {edge layer_name order} [list south $pin_layer_south $pins_south east $pin_layer_east $pins_east] {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [microns [$layer getWidth]]
  if {$edge eq "south"} {
    set tracks [lsort -integer -decreasing [$grid getGridX]]
    set start [dbu $core_x1]
  } else {
    set tracks [lsort -integer -increasing [$grid getGridY]]
    set start [dbu $core_y0]
  }
  set slot 0
  while {($edge eq "south" && [lindex $tracks $slot] > $start) || ($edge eq "east" && [lindex $tracks $slot] < $start)} {
    incr slot
  }
  if {$edge eq "east"} {
    incr slot $pin_tracks
  }
  foreach port $order {
    if {![dict exists $ports $port]} {
      error "port $port is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 [dict get $ports $port]] {
      set name [lindex $bit 1]
      set track [microns [lindex $tracks $slot]]
      if {$edge eq "south"} {
        set location [list $track [expr {$pin_length / 2}]]
        set size [list $width $pin_length]
      } else {
        set location [list [expr {$die_width - $pin_length / 2}] $track]
        set size [list $pin_length $width]
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      lappend pin_table [list $name $edge $layer_name {*}$location]
      incr slot $pin_tracks
    }
    dict unset ports $port
  }
}
if {[dict size $ports] > 0} {
  error "ports without a place: [dict keys $ports]"
}

# scan flops
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept_plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF} [$master getName]]} {
    continue
  }
  if {[keeps_plain $inst]} {
    lappend kept_plain [$inst getName]
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "[$inst getName] is a [$master getName], which has no scan flop"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

# legal macros
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
set checked {}
foreach inst $macros {
  set name [$inst getName]
  if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
    error "macro $name is in [$inst getOrient]"
  }
  set box [$inst getBBox]
  set box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    error "macro $name lies outside the core"
  }
  foreach other $checked {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      error "macro $name overlaps another"
    }
  }
  lappend checked $box
}

# reports
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set all_area [expr {$all_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$core_width * $core_height}]
set stream [open $reports/floorplan.rpt w]
puts $stream "derivation"
puts $stream [format "  macros              %4d  %10.1f um2" [llength $macros] $macro_area]
puts $stream [format "  cells, scan flops   %4d  %10.1f um2" $cell_count $cell_area]
puts $stream [format "  core needed at %.0f%%       %10.1f um2" [expr {100 * $target_utilisation}] $core_needed]
puts $stream [format "  core height         6 x (%.2f + %.2f), to %.2f: %.2f um" $macro_height $macro_row_gap $die_step_y $core_height]
puts $stream [format "  core width          %.1f / %.2f, to %.3f: %.3f um" $core_needed $core_height $die_step_x $core_width]
puts $stream [format "  die                 %.3f x %.2f um, margin %.2f um" $die_width $die_height $die_margin]
puts $stream [format "  channel             (%.3f - 6 x %.2f) / 3 = %.2f um" $core_width $macro_width $channel_width]
puts $stream [format "  back-to-back        at least %.3f um apart (obstruction spacing)" $macro_spacing]
puts $stream [format "  utilisation         %.2f%% with taps and endcaps" [expr {100 * $all_area / $core_area}]]
puts $stream "channels"
for {set pair 0} {$pair < 3} {incr pair} {
  set west [expr {[lindex $column_x [expr {2 * $pair}]] + $macro_width}]
  set east [lindex $column_x [expr {2 * $pair + 1}]]
  puts $stream [format "  channel %d  x %.3f to %.3f, %.3f um" [expr {$pair + 1}] $west $east [expr {$east - $west}]]
}
puts $stream "macros (row 0 is north)"
puts $stream [format "  %-48s %5s %4s %7s %6s %3s %6s %9s %9s" name slice half channel column row orient x y]
foreach entry [lsort -integer -index 1 $macro_table] {
  puts $stream [format "  %-48s %5d %4s %7d %6d %3d %6s %9.3f %9.3f" {*}$entry]
}
puts $stream "keep-outs"
puts $stream "  [llength $gap_boxes] placement blockages over plain gaps, $hold_strips soft strips for hold buffers"
puts $stream "inner corner"
puts $stream [format "  %d cells in %.2f %.2f %.2f %.2f" [dict size $members] {*}$corner_box]
puts $stream "scan"
puts $stream "  $swapped flops swapped to scan flops, [llength $kept_plain] kept plain"
close $stream

set stream [open $reports/pins.rpt w]
puts $stream [format "%-16s %-6s %-5s %9s %9s" pin edge layer x y]
foreach pin $pin_table {
  puts $stream [format "%-16s %-6s %-5s %9.3f %9.3f" {*}$pin]
}
close $stream

run_hook floorplan_end
save_stage floorplan
exit

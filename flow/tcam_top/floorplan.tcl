source [file join [file dirname [info script]] settings.tcl]
set stage floorplan
start_stage $stage

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $action_lef
read_lef $part_lef
read_timing
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set parts [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $part_master"] {get_full_name $cell}]]
set actions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $action_master"] {get_full_name $cell}]]
if {[llength $parts] != 4 || [llength $actions] != 8} {
  error "expected 4 $part_master and 8 $action_master instances, found [llength $parts] and [llength $actions]"
}

# outline from the partition abstract
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set part [$db findMaster $part_master]
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]
set slot_width [snap_up $part_width $x_grid]
set slot_height [snap_up $part_height $y_grid]
set arm_width [snap_up $vertical_arm_width $x_grid]
set arm_height [snap_up $horizontal_arm_height $y_grid]
set core_width [expr {2 * $slot_width + $arm_width}]
set core_height [expr {2 * $slot_height + $arm_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Flops become their scan twins before the constraints are read, because
# the swap makes new instances, which exceptions read earlier would lose.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[string match *sync_stage1* $name]} {
    lappend kept $name
    continue
  }
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} net $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
set unscanned [lmap inst [$block getInsts] {
  if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] || [string match *sync_stage1* [$inst getName]]} continue
  $inst getName
}]
set report [open $results/$stage/scan_swap.rpt w]
puts $report "swapped to SDFH: $swapped"
puts $report "synchroniser first stages kept: [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
puts $report "flops without a scan twin: [llength $unscanned]"
foreach name $unscanned {
  puts $report "  $name"
}
close $report
if {[llength $unscanned] > 0} {
  error "[llength $unscanned] flops have no scan twin, see $results/$stage/scan_swap.rpt"
}

read_constraints
set_dont_use $dont_use
hook floorplan

set arm_x0 [expr {$core_x0 + $slot_width}]
set arm_x1 [expr {$arm_x0 + $arm_width}]
set arm_y0 [expr {$core_y0 + $slot_height}]
set arm_y1 [expr {$arm_y0 + $arm_height}]

# Macros are placed on the site and row-pair grid, and each is stepped from
# its target towards the centre until its pins lie on the tracks, which a
# mirrored copy of a partition may not do at the target itself.
proc on_track {inst} {
  set block [ord::get_db_block]
  set checked {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set direction [$layer getDirection]
    if {$direction in $checked} continue
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {$direction eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin count step
      set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set position [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {($position - $origin) % $step != 0} {
      return 0
    }
    lappend checked $direction
  }
  return 1
}

proc place_on_track {name orient x y step_x step_y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  for {set row 0} {$row < 8} {incr row} {
    for {set column 0} {$column < 16} {incr column} {
      set location [list [expr {$x + $step_x * $column * $::site_width}] \
        [expr {$y + $step_y * $row * 2 * $::row_height}]]
      $inst setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
      if {[on_track $inst]} {
        place_macro -macro_name $name -location $location -orientation $orient -exact
        return
      }
    }
  }
  error "$name finds no place with its pins on the tracks near $x $y"
}

proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

# partitions at the core corners, pins towards the centre
set east_x [snap_down [expr {$core_x1 - $part_width}] $core_x0 $site_width]
set north_y [snap_down [expr {$core_y1 - $part_height}] $core_y0 [expr {2 * $row_height}]]
set part_places [dict create \
  u_part0 [list R0 $core_x0 $north_y 1 -1] \
  u_part1 [list MY $east_x $north_y -1 -1] \
  u_part2 [list MX $core_x0 $core_y0 1 1] \
  u_part3 [list R180 $east_x $core_y0 -1 1]]
foreach name $parts {
  place_on_track $name {*}[dict get $part_places $name]
}

# action memories, facing pairs east of the centre
set action_width [ord::dbu_to_microns [[$db findMaster $action_master] getWidth]]
set action_height [ord::dbu_to_microns [[$db findMaster $action_master] getHeight]]
set action_y [snap_down [expr {$arm_y0 + ($arm_height - $action_height) / 2.0}] $core_y0 [expr {2 * $row_height}]]
set x [expr {$arm_x1 + $action_west_gap}]
foreach {west east} $actions {
  set x [snap_up $x $x_grid]
  place_on_track $west MY $x $action_y 1 1
  set x [snap_up [expr {$x + $action_width + $action_channel}] $x_grid]
  place_on_track $east R0 $x $action_y 1 1
  set x [expr {$x + $action_width + $action_pair_gap}]
}

set inner [dict create]
foreach name $parts {
  dict set inner $name [box_um [$block findInst $name]]
}
set report [open $results/$stage/outline.rpt w]
puts $report [format "partition abstract  %8.3f x %8.3f um" $part_width $part_height]
puts $report [format "partition slot      %8.3f x %8.3f um" $slot_width $slot_height]
puts $report [format "vertical arm        %8.3f um between the partitions (%.3f nominal)" \
  [expr {[lindex [dict get $inner u_part1] 0] - [lindex [dict get $inner u_part0] 2]}] $arm_width]
puts $report [format "horizontal arm      %8.3f um between the partitions (%.3f nominal)" \
  [expr {[lindex [dict get $inner u_part0] 1] - [lindex [dict get $inner u_part2] 3]}] $arm_height]
puts $report [format "core                %8.3f x %8.3f um" $core_width $core_height]
puts $report [format "die                 %8.3f x %8.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
close $report

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

set report [open $results/$stage/macros.rpt w]
foreach name [concat $parts $actions] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set rows [expr {([$box yMin] - [ord::microns_to_dbu $core_y0]) % [ord::microns_to_dbu [expr {2 * $row_height}]] == 0}]
  set sites [expr {([$box xMin] - [ord::microns_to_dbu $core_x0]) % [ord::microns_to_dbu $site_width] == 0}]
  puts $report [format "%-36s %-15s %-5s %9.3f %9.3f %9.3f %9.3f  tracks %s  row pairs %s  sites %s" \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] \
    [expr {[on_track $inst] ? "yes" : "no"}] [expr {$rows ? "yes" : "no"}] [expr {$sites ? "yes" : "no"}]]
}
close $report

# placement blockages
proc clip {x0 y0 x1 y1} {
  return [list [expr {max($x0, $::core_x0)}] [expr {max($y0, $::core_y0)}] \
    [expr {min($x1, $::core_x1)}] [expr {min($y1, $::core_y1)}]]
}
foreach name $parts {
  lassign [box_um [$block findInst $name]] x0 y0 x1 y1
  create_blockage -region [clip [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

# The strips between the action memories and the partitions hold no logic.
# Their blockages are soft, because the rows there keep their tap cells.
foreach name $actions {
  lassign [box_um [$block findInst $name]] x0 y0 x1 y1
  create_blockage -soft -region [list $x0 $arm_y0 $x1 [expr {$y0 - $macro_halo}]]
  create_blockage -soft -region [list $x0 [expr {$y1 + $macro_halo}] $x1 $arm_y1]
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# header pins, bit i at the same place on both edges
set block_count [expr {int(ceil(520 / 3.0))}]
set span [expr {$block_count * $header_pin_block}]
set first [expr {floor(($arm_x0 + $arm_x1 - $span) / 2.0 / $header_pin_block) * $header_pin_block}]
set slots {{M5 0.012 0.024} {M7 0.080 0.032} {M5 0.108 0.024}}
for {set bit 0} {$bit < 520} {incr bit} {
  lassign [lindex $slots [expr {$bit % 3}]] layer offset width
  set x [expr {$first + ($bit / 3) * $header_pin_block + $offset}]
  place_pin -pin_name "hdr_in\[$bit\]" -layer $layer -location [list $x $die_height] \
    -pin_size [list $width $header_pin_length] -force_to_die_boundary
  place_pin -pin_name "hdr_out\[$bit\]" -layer $layer -location [list $x 0] \
    -pin_size [list $width $header_pin_length] -force_to_die_boundary
}

# key, pipe clock and scan inputs west, results, ring and scan outputs east
set west_pins [get_ports {key_* pipe_clk pipe_rst_n scan_en test_mode scan_in*}]
set east_pins [get_ports {res_* ring_* scan_out*}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $arm_y0 $arm_y1]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" $arm_y0 $arm_y1]
place_pins -hor_layers $hor_pin_layers -ver_layers $ver_pin_layers

set report [open $results/$stage/pins.rpt w]
set edges [dict create left 0 right 0 top 0 bottom 0]
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [$box xCenter]]
  set y [ord::dbu_to_microns [$box yCenter]]
  set edge [expr {$x < 1 ? "left" : $x > $die_width - 1 ? "right" : $y < 1 ? "bottom" : "top"}]
  dict incr edges $edge
}
dict for {edge count} $edges {
  puts $report [format "%-7s %4d" $edge $count]
}
close $report

# header stages at the north and south edges
set header_top [expr {$core_y1 - $header_region_depth}]
set header_bottom [expr {$core_y0 + $header_region_depth}]
set header_x0 [expr {$arm_x0 + $header_inset}]
set header_x1 [expr {$arm_x1 - $header_inset}]
set header_regions [dict create \
  hdr_stage1_q [list $header_x0 $header_top $header_x1 $core_y1] \
  hdr_stage2_q [list $header_x0 $core_y0 $header_x1 $header_bottom]]
set report [open $results/$stage/regions.rpt w]
dict for {register box} $header_regions {
  set members [lmap inst [$block getInsts] {
    if {![string match "*${register}*" [$inst getName]]} continue
    set inst
  }]
  if {[llength $members] != 520} {
    error "found [llength $members] instances of $register, expected 520"
  }
  set region [odb::dbRegion_create $block $register]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $register]
  foreach inst $members {
    $group addInst $inst
  }
  puts $report [format "%-14s %4d cells in %.3f %.3f %.3f %.3f" $register [llength $members] {*}$box]
}
close $report

report_design_area
save_stage $stage

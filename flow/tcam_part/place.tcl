source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

open_stage pdn slow
read_constraints $::env(SDC_FILE)
set_timing_derate -early [expr {1 - $ocv_derate}]
set_timing_derate -late [expr {1 + $ocv_derate}]
read_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
run_hook place

set block [ord::get_db_block]
set reports [stage_dir place]

# first placement, for the scan order
global_placement -density $place_density

# scan chains by location
# The flops are cut into wedges around the scan pins, two a chain: a chain runs
# out along its first wedge and back along the second, in bands by distance,
# so that both of its ends lie near the pins. The scan flops have only QN, so
# every chain inverts.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
set domains {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domains [string map {\\ ""} [get_full_name $cell]] [get_name $clock]
  }
}
foreach inst $flops {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $domains $name]} {
    error "scan flop $name has no clock"
  }
  if {[llength [lsort -unique [dict get $domains $name]]] > 1} {
    error "scan flop $name has several clocks"
  }
  dict lappend domain_flops [dict get $domains $name] $inst
}
if {[dict size $domain_flops] != 1} {
  error "scan flops in [dict size $domain_flops] clock domains, chains are stitched for one"
}

set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[string match "$scan_in_port\\\[*" [$bterm getName]] || [string match "$scan_out_port\\\[*" [$bterm getName]]} {
    lappend scan_ports $bterm
  }
}
set pin_x 0.0
set pin_y 0.0
foreach bterm $scan_ports {
  set box [$bterm getBBox]
  set pin_x [expr {$pin_x + [microns [$box xCenter]] / [llength $scan_ports]}]
  set pin_y [expr {$pin_y + [microns [$box yCenter]] / [llength $scan_ports]}]
}
set by_angle {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set dx [expr {$pin_x - [microns $x]}]
  set dy [expr {[microns $y] - $pin_y}]
  lappend by_angle [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst]
}
set by_angle [lsort -real -index 0 $by_angle]

proc band_order {flops band outward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop angle radius inst
    set ring [expr {int($radius / $band)}]
    lappend keyed [list $ring [expr {$ring % 2 ? -$angle : $angle}] $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$outward ? "-increasing" : "-decreasing"}] $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

set scan_table {}
set count [llength $by_angle]
set wedges [expr {2 * $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out [lrange $by_angle [expr {2 * $chain * $count / $wedges}] [expr {(2 * $chain + 1) * $count / $wedges - 1}]]
  set back [lrange $by_angle [expr {(2 * $chain + 1) * $count / $wedges}] [expr {(2 * $chain + 2) * $count / $wedges - 1}]]
  set order [concat [band_order $out $scan_band 1] [band_order $back $scan_band 0]]

  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$port getName]]
    $port connect $previous
  }
  set length 0.0
  set last_point [list $pin_x $pin_y]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set previous [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    set point [list [microns $x] [microns $y]]
    set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
  }
  set length [expr {$length + abs($pin_x - [lindex $last_point 0]) + abs($pin_y - [lindex $last_point 1])}]

  # the scan output leaves its tie cell for the last flop
  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach term [$tie getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tied
  }
  $port connect $previous
  lappend scan_table [list $chain [llength $order] $length [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# timing-driven placement at the slow corner
global_placement -timing_driven -routability_driven -density $place_density

# The inner corner's region served global placement. It is dropped before any
# buffer is added, because the legaliser keeps cells outside the group, new
# buffers among them, out of the region, far from the cells that they drive.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_unconstrained $reports/unconstrained.rpt

# reports
estimate_parasitics -placement
set stream [open $reports/scan.rpt w]
puts $stream [format "%-5s %6s %10s  %-40s %-40s" chain flops "length um" first last]
foreach entry $scan_table {
  puts $stream [format "%-5d %6d %10.0f  %-40s %-40s" {*}$entry]
}
close $stream

# summary
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set summary $reports/summary.rpt
set stream [open $summary w]
puts $stream [format "cells %d, %.1f um2" $cells $cell_area]
close $stream
report_design_area >> $summary
report_wns >> $summary
report_tns >> $summary
report_checks -path_delay max -group_path_count 20 -format full_clock > $reports/setup.rpt

# match paths
set macro_cells [get_cells -filter "ref_name == $macro_master"]
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
set channel_ends [get_fanout -from $macro_outputs -endpoints_only -flat]
set channel_registers [get_cells -of_objects $channel_ends]
set channel_outputs [get_pins -of_objects $channel_registers -filter "direction == output"]
report_checks -from $macro_outputs -group_path_count $match_endpoints -endpoint_path_count 1 \
  -format end > $reports/match_p2.rpt
report_checks -from $channel_outputs -group_path_count $match_endpoints -endpoint_path_count 1 \
  -format end > $reports/match_p3.rpt
report_checks -from $macro_outputs -group_path_count 3 -format full_clock > $reports/match_p2_paths.rpt
report_checks -from $channel_outputs -group_path_count 3 -format full_clock > $reports/match_p3_paths.rpt
run_hook place_end

save_stage place
write_verilog -remove_cells [list $tap_master] [stage_file place .v]

# routing overflow estimate
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
exit

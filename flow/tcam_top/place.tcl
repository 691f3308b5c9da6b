source [file join [file dirname [info script]] settings.tcl]
set stage place
start_stage $stage
load_stage pdn
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
hook place

set_placement_padding -global -left $place_pad -right $place_pad
global_placement -timing_driven -density $place_density
detailed_placement

# scan chains by location
set block [ord::get_db_block]

proc clock_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The chains are ordered on legal places. Each starts at the west edge beside
# its scan input, crosses its share of the west half of the horizontal arm in
# columns, takes its share of the vertical arm's flops in rows, and crosses the
# east half to end beside its scan output, so that the long links lie between
# flops and none at a port.
set arm_x0 [lindex [box_um [$block findInst u_part0]] 2]
set arm_x1 [lindex [box_um [$block findInst u_part1]] 0]
set arm_y0 [lindex [box_um [$block findInst u_part2]] 3]
set arm_y1 [lindex [box_um [$block findInst u_part0]] 1]
set centre_x [expr {($arm_x0 + $arm_x1) / 2.0}]

array set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_clocks $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x y
  if {$y < $arm_y0 || $y >= $arm_y1} {
    set part vertical
    set row [expr {int($y / $header_band)}]
    set entry [list $row [expr {$row % 2 ? -$x : $x}] $y $inst]
  } else {
    set part [expr {$x < $centre_x ? "west" : "east"}]
    set column [expr {int($x / $chain_column)}]
    set entry [list $column [expr {$column % 2 ? -$y : $y}] $y $inst]
  }
  lappend flops($clock,$part) $entry
}

proc in_order {entries} {
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {lindex $entry 3}]
}

proc shares {items count} {
  set size [llength $items]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [lrange $items [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
  }
  return $result
}

set report [open $results/$stage/scan_chains.rpt w]
set order [open $results/$stage/scan_chains.txt w]
dict for {clock chains} $chain_clocks {
  foreach part {west vertical east} {
    if {![info exists flops($clock,$part)]} {
      set flops($clock,$part) {}
    }
  }
  set count [llength $chains]
  set west [shares [lsort -real -index 2 $flops($clock,west)] $count]
  set east [shares [lsort -real -index 2 $flops($clock,east)] $count]
  set vertical [shares [in_order $flops($clock,vertical)] $count]
  foreach chain $chains west_share $west vertical_share $vertical east_share $east {
    set links [concat [in_order $west_share] $vertical_share [in_order $east_share]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $links {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      puts $order "$chain [$inst getName]"
    }

    # The RTL ties each scan output low. The last flop drives it instead, and
    # the tie cell with its buffers goes.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [list [$scan_out getNet]]
    $scan_out connect $net
    while {[llength $tied] > 0} {
      set tied [lassign $tied dead]
      set loads [llength [$dead getBTerms]]
      foreach iterm [$dead getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} continue
      foreach iterm [$dead getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
          error "scan_out\[$chain\] was driven by [$inst getName], not by a tie cell"
        }
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
          lappend tied [$input getNet]
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $dead
    }
    puts $report [format "chain %2d  %-8s %5d flops" $chain $clock [llength $links]]
  }
}
close $report
close $order

# Every port that switches gets a buffer of its own, the scan ports too, so
# this follows the stitching.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports
detailed_placement
improve_placement
check_placement -verbose -report_file_name $results/$stage/check_placement.rpt

estimate_parasitics -placement
report_stage_timing $results/$stage

set report [open $results/$stage/utilisation.rpt w]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set areas [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set kind [expr {[$master isBlock] ? "macros" : [string match TAPCELL* [$master getName]] ? "taps" : "cells"}]
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
puts $report [format "core area      %12.1f um2" $core_area]
dict for {kind area} $areas {
  puts $report [format "%-14s %12.1f um2" $kind $area]
}
puts $report [format "utilisation    %12.1f %%" [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
puts $report [format "cells in arms  %12.1f %%" [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / ($core_area - [dict get $areas macros])}]]
close $report

# paths across the partition boundary
set report $results/$stage/partition_paths.rpt
set parts [lsort [lmap cell [get_cells -filter "ref_name == $part_master"] {get_full_name $cell}]]
if {[llength $part_libs] == 0} {
  set file [open $report w]
  puts $file "no timing view of $part_master was read, so paths to and from [join $parts {, }] are not timed"
  close $file
} else {
  file delete $report
  foreach inst $parts {
    set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    report_checks -path_delay max -to $inputs -group_path_count 10 -format end >> $report
    report_checks -path_delay max -to $inputs -fields {slew cap fanout} >> $report
    report_checks -path_delay max -through $outputs -group_path_count 10 -format end >> $report
    report_checks -path_delay max -through $outputs -fields {slew cap fanout} >> $report
  }
}

hook place_end
save_stage $stage

source [file join [file dirname [info script]] settings.tcl]
set stage pdn
start_stage $stage
load_stage floorplan
hook pdn

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_strap {layer spec} {
  add_pdn_stripe -grid top -layer $layer -width [dict get $spec width] -spacing [dict get $spec spacing] \
    -pitch [dict get $spec pitch] -offset [dict get $spec offset]
}

# rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_strap M5 $m5_strap
add_strap M6 $m6_strap
add_strap M7 $m7_strap
add_strap M8 $m8_strap
add_strap M9 $m9_strap
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions take the M7 straps on their M6 supply pins
define_pdn_grid -name partitions -macro -cells $part_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# action memories take the M5 straps on their M4 pins
define_pdn_grid -name actions -macro -cells $action_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid actions -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/$stage/grid_$net.rpt
}

# Each rail has bumps on a 50 um pitch, with the VSS bumps half a pitch off,
# and each bump feeds the M9 straps of its net under its pad at three points.
# The points are written out for the static drop analysis.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set sources [open $results/$stage/power_sources.toml w]
puts $sources "# written by flow/tcam_top/pdn.tcl from the assumed bump map"
puts $sources {[power]}
set count [dict create VDD 0 VSS 0]
foreach net {VDD VSS} offset [list [expr {$bump_pitch / 2.0}] $bump_pitch] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {ord::dbu_to_microns $value}]
    }
  }
  set points {}
  for {set x $offset} {$x + $bump_pad / 2.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y + $bump_pad / 2.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set xc [expr {($x0 + $x1) / 2.0}]
        if {$xc < $x - $bump_pad / 2.0 || $xc > $x + $bump_pad / 2.0 || $y0 > $y || $y1 < $y} continue
        foreach dy [list [expr {-$bump_pad / 3.0}] 0 [expr {$bump_pad / 3.0}]] {
          lappend points [format {["M9", %.3f, %.3f]} $xc [expr {$y + $dy}]]
        }
      }
      dict incr count $net
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts "bumps: [dict get $count VDD] VDD, [dict get $count VSS] VSS"

save_stage $stage

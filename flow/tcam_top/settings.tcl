proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design tcam_top
set results [setting TOP_RESULTS build/tcam_top]
set_thread_count [setting TOP_THREADS 4]

# kit
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set slow_libs {}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt FF]
  }
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG* SDF* *DC_ASAP7*}

# design inputs
set netlist [setting TOP_NETLIST build/tcam_top/synth/tcam_top.v]
set sdc_file [setting TOP_SDC constraints/tcam_top.func.sdc]
set part_lef [setting PART_LEF build/tcam_part/abstract/tcam_part.lef]
set part_libs [setting PART_LIBS ""]
set part_fast_libs [setting PART_FAST_LIBS ""]
set part_gds [setting PART_GDS ""]
set action_lef $platform_dir/lef/fakeram_256x64.lef
set action_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
set part_master tcam_part
set action_master fakeram_256x64

# floorplan
# The vertical arm carries 520 header pins a side, three in every 0.192 um
# (two on M5, one on M7), which is 33.3 um of edge plus the arm's margins.
set vertical_arm_width 40.0
# The horizontal arm holds the 42 um action memories and a strip of about
# 9 um above and below them for the key and result paths.
set horizontal_arm_height 60.48
set core_margin 2.16
# least common multiples of the site and the M5 pitch, and of the row pair and the M4 pitch
set x_grid 0.432
set y_grid 4.320
set header_inset 2.16
set macro_halo 1.08
set action_west_gap 40.0
set action_channel 14.04
set action_pair_gap 2.16
set header_region_depth 16.2
set header_pin_block 0.192
set header_pin_length 0.300
set hor_pin_layers {M4 M6}
set ver_pin_layers {M5 M7}
set tap_distance 25
set row_min_width 2.0

# pdn
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.40 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.40 offset 0.513}
set m7_strap {width 0.544 spacing 0.960 pitch 10.80 offset 2.000}
# M8 and M9 carry only power, so their straps stand at half the pitch of
# M7's pair: at 10 um the arm's north end, past the last bump row, read 1.54%.
set m8_strap {width 1.500 spacing 1.000 pitch 5.00 offset 1.000}
set m9_strap {width 1.500 spacing 1.000 pitch 5.00 offset 1.000}
set bump_pitch 50.0
set bump_pad 16.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_bottom_layer M2
set route_top_layer M7
# Each threshold's implant needs fillers of its own. The arms are mostly
# empty, so decap cells fill the wide gaps with a tenth of the instances.
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# place
set place_density 0.55
set place_pad 1
set chain_clocks [dict create pipe_clk {0 1 2 3 4 5} ring_clk {6 7}]
set chain_column 4.32
set header_band 2.16
# B0 runs at 833.3 ps, so repair at A0 keeps the difference in hand.
set setup_margin [expr {max(0.0, [setting PIPE_PERIOD_PS 869.5] - 833.3)}]

# clock tree
# The tree is built from LVT buffers, as in the partition, and its wires are
# estimated on M5, where it is routed, not at the kit's mean.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set port_buffer BUFx3_ASAP7_75t_L
set clock_wire_layer M5
set cts_max_skew 30
set cts_max_slew 60
# Hold is repaired with 10 ps in hand for what routing and extraction still
# change at the fast corner. A wider margin pads most scan links, because a
# link between two flops on one leaf of the tree has 17 ps of hold slack at
# the median.
set hold_margin 10
# Sign-off counts the port budgets from a register that it picks by its own
# extraction, and its hold at the input ports came out 22 ps below this flow's.
# The registers that capture from input ports are repaired as if their hold
# uncertainty were 30 ps, where the constraints give 8 ps.
set port_hold_uncertainty 30

proc hook {name} {
  if {[info commands hook_$name] ne ""} {
    hook_$name
  }
}

if {[setting PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

# The action memories have a typical view only, which serves both corners.
proc read_timing {} {
  define_corners slow fast
  foreach lib [concat $::slow_libs [list $::action_lib] $::part_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs [list $::action_lib] $::part_fast_libs] {
    read_liberty -corner fast $lib
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc load_stage {stage} {
  read_timing
  read_db $::results/$stage/$::design.odb
  read_constraints
}

# Scan enable has no hold check in either sign-off mode, and the partitions'
# own inputs keep the common margin.
proc port_register_clocks {} {
  set registers {}
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin name] eq "SE"} continue
    set cell [get_property $pin instance]
    if {[get_property $cell ref_name] eq $::part_master} continue
    lappend registers $cell
  }
  return [get_pins -of_objects $registers -filter "is_register_clock == 1"]
}

# Every signal port keeps a buffer of its own. Setup repair can rebuffer a
# port's net from the port itself, which once left ring_in_data[12] with two
# loads, so a port net with more than one load, or with a load that is not a
# buffer, gets a buffer next to the port again after each repair.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[lsearch -exact {pipe_clk ring_clk} [$bterm getName]] >= 0} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$master getName]]} continue
    insert_buffer -buffer_cell $::port_buffer -net [$net getName] -buffer_name port_buffer
    incr count
  }
  puts "buffer_bare_ports: $count ports buffered again"
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc report_stage_timing {dir} {
  set report $dir/timing.rpt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_wns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
}

# clock arrivals by kind of sink
# A partition's clock pin is listed with the insertion delay that its timing
# view gives at the pin's slew, which the tree builder balances against the
# registers.
proc view_insertion {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "$lib gives no max_clock_tree_path, so the tree can't balance the partition's insertion delay"
  }
  set slews {0}
  if {$template ne "scalar"} {
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> slews
    set slews [split $slews ,]
  }
  return [list $slews [split $values ,]]
}

proc table_value {table slew} {
  lassign $table slews values
  if {[llength $values] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set x1 [lindex $slews $index]
    if {$slew <= $x1 || $index == [llength $slews] - 1} {
      set x0 [lindex $slews [expr {$index - 1}]]
      set y0 [lindex $values [expr {$index - 1}]]
      set y1 [lindex $values $index]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc report_clock_arrivals {file} {
  set insertion [dict create slow [view_insertion [lindex $::part_libs 0]] \
    fast [view_insertion [lindex $::part_fast_libs 0]]]
  set slew_property [dict create slow slew_max_rise fast slew_min_rise]
  set stream [open $file w]
  puts $stream [format "%-6s %-9s %-16s %6s %8s %8s %8s" corner clock sinks count min max mean]
  foreach scene {slow fast} {
    set groups [dict create]
    set added {}
    foreach pin [get_pins -hierarchical */* -filter "is_register_clock == 1"] {
      set cell [[$pin instance] cell]
      set master [get_name $cell]
      lassign [clock_arrival $pin $scene] clock time
      if {$clock eq ""} continue
      if {$master eq $::part_master} {
        set delay [table_value [dict get $insertion $scene] [get_property $pin [dict get $slew_property $scene]]]
        set time [expr {$time + $delay}]
        set kind [get_name [$pin instance]]
        lappend added [format "%s %.1f" $kind $delay]
      } elseif {$master eq $::action_master} {
        set kind memories
      } else {
        set kind registers
      }
      dict lappend groups [list $clock $kind] $time
    }
    foreach key [lsort [dict keys $groups]] {
      set times [dict get $groups $key]
      puts $stream [format "%-6s %-9s %-16s %6d %8.1f %8.1f %8.1f" $scene {*}$key [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    puts $stream "$scene: partition pins include the view's insertion delay: [join $added {, }] ps"
  }
  close $stream
}

proc start_stage {stage} {
  file delete -force $::results/$stage
  file mkdir $::results/$stage
}

proc save_stage {stage} {
  set dir $::results/$stage
  write_db $dir/$::design.odb
  write_def $dir/$::design.def
  set lefs [concat [list $::tech_lef] $::cell_lefs [list $::action_lef $::part_lef]]
  set script [open $dir/picture.tcl w]
  foreach lef $lefs {
    puts $script "read_lef [file normalize $lef]"
  }
  puts $script "read_def [file normalize $dir/$::design.def]"
  set options {}
  if {$stage ne "pdn"} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
  }
  if {$stage eq "place"} {
    lappend options -display_option {{Heat Maps/Placement Density} true}
  }
  puts $script "save_image -width 1000 $options [file normalize $dir/$::design.png]"
  close $script
  exec env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $dir/picture.tcl >& $dir/picture.log
}

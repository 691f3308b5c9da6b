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
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG* SDF* *DC_ASAP7*}

# design inputs
set netlist [setting TOP_NETLIST build/tcam_top/synth/tcam_top.v]
set sdc_file [setting TOP_SDC constraints/tcam_top.func.sdc]
set part_lef [setting PART_LEF build/tcam_part/abstract/tcam_part.lef]
set part_libs [setting PART_LIBS ""]
set action_lef $platform_dir/lef/fakeram_256x64.lef
set action_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
set part_master tcam_part
set action_master fakeram_256x64

# floorplan
# The vertical arm carries 520 header pins a side, three in every 0.192 um
# (two on M5, one on M7), which is 33.3 um of edge plus the arm's margins.
set vertical_arm_width 40.0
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
set m8_strap {width 1.600 spacing 3.400 pitch 10.00 offset 2.000}
set m9_strap {width 1.600 spacing 3.400 pitch 10.00 offset 2.000}
set bump_pitch 50.0
set bump_pad 16.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# place
set place_density 0.55
set place_pad 1
set chain_clocks [dict create pipe_clk {0 1 2 3 4 5} ring_clk {6 7}]
set arm_bands 4
set header_band 2.16

proc hook {name} {
  if {[info commands hook_$name] ne ""} {
    hook_$name
  }
}

if {[setting PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

proc read_timing {} {
  foreach lib [concat $::slow_libs [list $::action_lib] $::part_libs] {
    read_liberty $lib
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

proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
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

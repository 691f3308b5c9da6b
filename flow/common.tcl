proc kit_dir {} {
  if {[info exists ::env(PLATFORM_DIR)]} {
    return $::env(PLATFORM_DIR)
  }
  return $::env(FLOW_HOME)/platforms/asap7
}

proc stage_dir {stage} {
  set dir $::env(BUILD_DIR)/$stage
  file mkdir $dir
  return $dir
}

proc stage_file {stage suffix} {
  return [stage_dir $stage]/$::design$suffix
}

# libraries by corner
proc liberty_files {corner} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set dir [kit_dir]/lib/NLDM
  set files {}
  foreach vt $::vt_tags {
    foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
      lappend files $dir/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_$date.lib$suffix
    }
  }
  lappend files $dir/$::macro_master.lib
  return $files
}

proc kit_lef_files {} {
  set kit [kit_dir]
  set files [list $kit/lef/asap7_tech_1x_201209.lef]
  foreach vt $::vt_tags {
    lappend files $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend files $kit/lef/$::macro_master.lef
  return $files
}

proc read_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_kit {corners} {
  foreach file [kit_lef_files] {
    read_lef $file
  }
  read_libraries $corners
}

proc read_kit_rc {} {
  source [kit_dir]/setRC.tcl
}

proc open_stage {stage corners} {
  if {[llength $corners] > 0} {
    read_libraries $corners
  }
  read_db [stage_file $stage .odb]
}

proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    return
  }
  if {![info exists ::hooks_read]} {
    source $::env(PNR_HOOKS)
    set ::hooks_read 1
  }
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name
  }
}

# constraints that match nothing
# The query commands are wrapped while the SDC is read, because the warnings
# that an empty match gives would otherwise let the flow go on.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  set ::sdc_misses {}
  foreach query $queries {
    rename ::$query ::sdc_plain_$query
    proc ::$query {args} [format {
      set found [uplevel 1 [list ::sdc_plain_%1$s {*}$args]]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_misses [list %1$s {*}$args]
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_plain_$query ::$query
  }
  if {$failed} {
    error "reading $file failed: $message"
  }
  if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
      puts "constraint matches nothing: $miss"
    }
    error "[llength $::sdc_misses] queries in $file match nothing"
  }
}

proc check_unconstrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    puts $text
    error "unconstrained endpoints, see $report"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    puts "unconnected supply pins: [lrange $open 0 9]"
    error "[llength $open] supply pins are unconnected"
  }
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# pictures by the open viewer
# The place-and-route tool may draw no pictures, so the DEF is drawn in a
# session of the open viewer. The grid view hides the rails, the others hide
# the whole supply.
proc save_layout_image {def png view} {
  set die [[ord::get_db_block] getDieArea]
  set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  set script [file rootname $png]_image.tcl
  file delete -force $png
  set stream [open $script w]
  foreach file [kit_lef_files] {
    puts $stream "read_lef $file"
  }
  puts $stream "read_def $def"
  if {$view eq "grid"} {
    set hidden {"Layers/M1" "Layers/M2"}
  } else {
    set hidden {"Nets/Power" "Nets/Ground"}
  }
  foreach control $hidden {
    puts $stream "gui::set_display_controls \"$control\" visible false"
  }
  foreach {control visible} {
    "Instances/Physical/*" false
    "Misc/Instances/Names" false
    "Misc/Instances/Blockages" true
    "Misc/Regions" false
    "Misc/Detailed view" true
  } {
    puts $stream "gui::set_display_controls \"$control\" visible $visible"
  }
  puts $stream "save_image -area {$area} -width 900 $png"
  puts $stream "exit"
  close $stream
  exec env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $script >@ stdout 2>@ stderr
  if {![file exists $png]} {
    error "no picture written to $png"
  }
}

proc save_stage {stage {view cells}} {
  write_db [stage_file $stage .odb]
  write_def [stage_file $stage .def]
  save_layout_image [stage_file $stage .def] [stage_file $stage .png] $view
}

# endpoint classes
# Each endpoint under the slack bound is put in a class by where its worst
# path starts and ends: a port, a hardened block or memory, or a register.
proc pin_kind {name} {
  if {[string first / $name] < 0} {
    return port
  }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return [string map {fakeram memory tcam_part partition} [regsub {^(fakeram|tcam_part).*} [[$inst getMaster] getName] {\1}]]
  }
  return register
}

# start, end and slack of the worst path to each end under the bound
proc late_paths {delay bound file} {
  report_checks -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound -format summary > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set paths {}
  foreach line [split $text \n] {
    set slack [lindex $line end]
    if {![string is double -strict $slack]} {
      continue
    }
    set names [lsearch -all -inline -not -glob [lrange $line 0 end-1] (*]
    if {[llength $names] != 2} {
      error "unread line of the timing summary: $line"
    }
    lappend paths [list {*}$names $slack]
  }
  return $paths
}

proc endpoint_classes {delay bound file} {
  set classes {}
  set paths [late_paths $delay $bound $file.paths]
  foreach path $paths {
    lassign $path start end slack
    dict lappend classes "[pin_kind $start] to [pin_kind $end]" $slack
  }
  set stream [open $file w]
  puts $stream [format "%-28s %6s %10s" class ends "worst (ps)"]
  foreach class [lsort [dict keys $classes]] {
    set slacks [dict get $classes $class]
    puts $stream [format "%-28s %6d %10.1f" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  puts $stream [format "%-28s %6d" total [llength $paths]]
  close $stream
  return [llength $paths]
}

# start cells
# Clock nets, the registers, clock gates and hardened blocks keep what the
# start database has. Repairs may size, swap, buffer and move the logic
# between them.
proc freeze_start {} {
  set block [ord::get_db_block]
  set ::start_cells {}
  foreach inst [$block getInsts] {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  set frozen 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr frozen
    }
  }
  puts "freeze_start: [dict size $::start_cells] cells, $frozen of them held"
}

# Only new and changed cells are legalised: every other cell is locked where
# the start database has it.
proc legalise_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $::start_cells $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc physical_only {master} {
  return [expr {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]}]
}

# changes by kind, against the start database
proc report_changes {file} {
  set counts {added 0 resized 0 moved 0 removed 0}
  set present {}
  set stream [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {[physical_only $master]} {
      continue
    }
    if {![dict exists $::start_cells $name]} {
      puts $stream "added   $name $master"
      dict incr counts added
      continue
    }
    lassign [dict get $::start_cells $name] old_master old_location
    if {$master ne $old_master} {
      puts $stream "resized $name $old_master $master"
      dict incr counts resized
    } elseif {[$inst getLocation] ne $old_location} {
      puts $stream "moved   $name $master"
      dict incr counts moved
    }
  }
  dict for {name entry} $::start_cells {
    set master [lindex $entry 0]
    if {![dict exists $present $name] && ![physical_only $master]} {
      puts $stream "removed $name $master"
      dict incr counts removed
    }
  }
  puts $stream [join [lmap {kind count} $counts {list $kind $count}] ", "]
  close $stream
  return $counts
}

# Vt swaps along late paths that hold does not need
# At each end under the setup target, the cells of its worst path are swapped
# to the next faster Vt, one at a time from the end backwards, and a swap is
# taken back if the end's hold slack falls under the floor. The footprint does
# not change, so no wire has to be routed again.
proc faster_vt {master} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master]} {
      return [string range $master 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

proc end_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc swap_late_paths {ends setup_target hold_floor {fastest _L}} {
  set swapped 0
  set kept 0
  foreach end $ends {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      set pin [get_ports $end]
    }
    if {[end_slack $pin max] >= $setup_target} {
      continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    set cells {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      set name [get_full_name $cell]
      if {[lsearch -exact $cells $name] < 0 && ![get_property $cell is_sequential]} {
        lappend cells $name
      }
    }
    foreach name [lreverse $cells] {
      if {[end_slack $pin max] >= $setup_target} {
        break
      }
      set inst [[ord::get_db_block] findInst $name]
      set master [[$inst getMaster] getName]
      set faster [faster_vt $master]
      if {$faster eq "" || ([string match *_SL $faster] && $fastest ne "_SL")} {
        continue
      }
      replace_cell $name $faster
      if {[end_slack $pin min] < $hold_floor} {
        replace_cell $name $master
        incr kept
      } else {
        incr swapped
      }
    }
  }
  puts "swap_late_paths: $swapped cells swapped, $kept swaps taken back for hold"
  return $swapped
}

# revision C0
# C0's rounds use B0's procedures and add these: the SLVT share, and Vt swaps
# in two steps, RVT to LVT first and LVT to SLVT only where that is not enough.
source [file join [file dirname [info script]] common.tcl]

# a round setting from the environment, with the round's default
proc round_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SLVT cells as a share of the level's standard cells, physical cells and
# hardened blocks left out
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# RVT to LVT along the late paths first; then, at the ends still under the
# target, LVT to SLVT while the share stays under the cap. Each swap is taken
# back if its end's hold slack falls under the floor.
proc swap_two_steps {ends setup_target hold_floor slvt_cap} {
  set swapped [swap_late_paths $ends $setup_target $hold_floor _L]
  set share [slvt_share]
  puts [format "after the LVT step: SLVT share %.2f%%" $share]
  if {$share < $slvt_cap} {
    incr swapped [swap_late_paths $ends $setup_target $hold_floor _SL]
  }
  set share [slvt_share]
  puts [format "after the SLVT step: SLVT share %.2f%%" $share]
  if {$share > $slvt_cap} {
    error [format "the SLVT share %.2f%% is above the round's cap of %.1f%%" $share $slvt_cap]
  }
  return $swapped
}

# worst paths by class, for the run record
proc worst_paths_report {delay count file} {
  report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 4 > $file
}

# SLVT swaps by gain
# At each end under the setup target, the cells of its worst path are taken
# in order of their delay on that path, the slowest first, and each is swapped
# straight to SLVT. A swap is taken back if the end's hold slack falls under
# the floor. This reaches the target with fewer changed cells than a step at a
# time from the end, where a path is a chain of small buffers.
proc path_cell_delays {path} {
  set delays {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_sequential] && [get_property $pin direction] eq "output" && $previous ne ""} {
        set name [get_full_name $cell]
        if {![dict exists $delays $name]} {
          dict set delays $name [expr {$arrival - $previous}]
        }
      }
    }
    set previous $arrival
  }
  return $delays
}

proc slvt_of {master} {
  foreach suffix {_ASAP7_75t_R _ASAP7_75t_L} {
    if {[string match *$suffix $master]} {
      return [string range $master 0 end-[string length $suffix]]_ASAP7_75t_SL
    }
  }
  return ""
}

proc swap_by_gain {ends setup_target hold_floor slvt_cap} {
  set swapped 0
  set kept 0
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_only [$master getName]]} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  foreach end $ends {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      set pin [get_ports $end]
    }
    if {[end_slack $pin max] >= $setup_target} {
      continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    set delays [path_cell_delays $path]
    set order [lsort -real -decreasing -stride 2 -index 1 $delays]
    foreach {name delay} $order {
      if {[end_slack $pin max] >= $setup_target} {
        break
      }
      set inst [[ord::get_db_block] findInst $name]
      set master [[$inst getMaster] getName]
      set faster [slvt_of $master]
      if {$faster eq ""} {
        continue
      }
      if {100.0 * ($slvt + 1) / $cells > $slvt_cap} {
        error [format "the SLVT share would pass the round's cap of %.1f%%" $slvt_cap]
      }
      replace_cell $name $faster
      if {[end_slack $pin min] < $hold_floor} {
        replace_cell $name $master
        incr kept
      } else {
        incr swapped
        incr slvt
      }
    }
  }
  puts "swap_by_gain: $swapped cells swapped to SLVT, $kept swaps taken back for hold"
  return $swapped
}

# endpoint classes with the ports named
# As endpoint_classes, but a port is named by its bus (hdr_in, key_data,
# res_index and so on), so that the plan can give each port group its count.
proc c0_pin_kind {name} {
  set kind [pin_kind $name]
  if {$kind eq "port"} {
    return [regsub {\[.*$} $name {}]
  }
  return $kind
}

proc c0_endpoint_classes {delay bound file} {
  set classes {}
  set paths [late_paths $delay $bound $file.paths]
  foreach path $paths {
    lassign $path start end slack
    dict lappend classes "[c0_pin_kind $start] to [c0_pin_kind $end]" $slack
  }
  set stream [open $file w]
  puts $stream [format "%-36s %6s %10s" class ends "worst (ps)"]
  foreach class [lsort [dict keys $classes]] {
    set slacks [dict get $classes $class]
    puts $stream [format "%-36s %6d %10.1f" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  puts $stream [format "%-36s %6d" total [llength $paths]]
  close $stream
  return [llength $paths]
}

# changes against A0
# Sign-off counts C0's changes from A0's final layout, B0's included. The
# round counts them the same way from A0's netlist (cells added, removed or
# given another master) and adds the cells that it moved itself, and stops
# before the budget is passed.
proc a0_cells {netlist} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set cells {}
  foreach {line master name} [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_S?[RL])\s+(\S+)\s*\(} $text] {
    if {![physical_only $master]} {
      dict set cells [string map {\\ {}} $name] $master
    }
  }
  return $cells
}

proc check_budget {netlist moved budget_pct file} {
  set a0 [a0_cells $netlist]
  set counts {added 0 resized 0 removed 0}
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [physical_only $master] || ![string match *_ASAP7_75t_* $master]} {
      continue
    }
    # the database escapes brackets, the netlist escapes whole names
    set name [string map {\\ {}} [$inst getName]]
    dict set present $name 1
    if {![dict exists $a0 $name]} {
      dict incr counts added
    } elseif {[dict get $a0 $name] ne $master} {
      dict incr counts resized
    }
  }
  dict for {name master} $a0 {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  set changed [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts removed] + $moved}]
  set share [expr {100.0 * $changed / [dict size $a0]}]
  set stream [open $file w]
  puts $stream [format "against A0 (%d cells): %s, moved %d; %d changed, %.2f%% of a %.1f%% budget" \
    [dict size $a0] [join [lmap {kind count} $counts {list $kind $count}] ", "] $moved $changed $share $budget_pct]
  close $stream
  if {$share > $budget_pct} {
    error [format "the changes from A0 are %.2f%% of the cells, over the budget of %.1f%%" $share $budget_pct]
  }
  return $share
}

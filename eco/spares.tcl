# cluster contents
# The kit has no MUX2 at 7.5 tracks, so an AO22 with the cluster's inverter
# on one select leg stands for it. The flop's clock pin is tied like its
# other inputs, and it joins no scan chain.
set ::spare_kinds {
  sdff  SDFHx1
  nand2 NAND2x1
  nor2  NOR2x1
  aoi21 AOI21x1
  oai21 OAI21x1
  inv   INVx2
  buf   BUFx2
  xor2  XOR2x1
  ao22  AO22x1
}
set ::spare_tie TIELOx1
set ::spare_pattern {^spare_([0-9]+)_([a-z0-9]+)$}

proc spare_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# fillers, decaps, taps and other cells without logic
proc spare_physical {master} {
  return [expr {[$master isBlock] || [string match *SPACER [$master getType]] \
    || [string match *WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]}]
}

# the cluster and kind of a spare instance's name, or nothing
proc spare_name_parts {name} {
  if {[regexp $::spare_pattern $name -> cluster kind]} {
    return [list $cluster $kind]
  }
  return {}
}

# threshold flavours
# The flavour that most of the design's flops (SDFH*) or most of its other
# standard cells use, as the suffix of ASAP7's names: R, L or SL.
proc spare_usual_vt {which} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[spare_physical $master] || ![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      continue
    }
    set flop [string match SDFH* [$master getName]]
    if {($which eq "flop") == $flop && ($flop || ![$master isSequential])} {
      dict incr counts $vt
    }
  }
  if {[dict size $counts] == 0} {
    error "spare_usual_vt: the design has no $which cells to take a flavour from"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc spare_master {base vt} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spare_master: the libraries have no ${base}_ASAP7_75t_$vt"
  }
  return $master
}

# input pins of a master, clock pins included
proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# cluster centres
# Boxes, in microns, that no cluster centre may lie in: macros and hardened
# blocks with the clearance round them, hard placement blockages, and the
# regions of placement groups, which take their own cells only.
proc spare_keepouts {clearance} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[spare_um [$box xMin]] - $clearance}] [expr {[spare_um [$box yMin]] - $clearance}] \
        [expr {[spare_um [$box xMax]] + $clearance}] [expr {[spare_um [$box yMax]] + $clearance}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
  }
  return $boxes
}

# The centres that lie in the core, at least the clearance inside it, and in
# no keep-out; each centre left out is named with its reason.
proc spare_free_centres {centres {clearance 2.0}} {
  set core [[ord::get_db_block] getCoreArea]
  set xmin [expr {[spare_um [$core xMin]] + $clearance}]
  set ymin [expr {[spare_um [$core yMin]] + $clearance}]
  set xmax [expr {[spare_um [$core xMax]] - $clearance}]
  set ymax [expr {[spare_um [$core yMax]] - $clearance}]
  set keepouts [spare_keepouts $clearance]
  set free {}
  foreach centre $centres {
    lassign $centre x y
    if {$x < $xmin || $x > $xmax || $y < $ymin || $y > $ymax} {
      puts [format "spare_free_centres: %.2f %.2f is outside the core" $x $y]
      continue
    }
    set inside 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    lappend free [list $x $y]
  }
  puts "spare_free_centres: [llength $free] of [llength $centres] centres are free"
  return $free
}

# A regular grid over the core, from x0 y0 at the pitches given, in microns;
# points on macros, hard blockages and regions are left out.
proc spare_grid {x0 y0 pitch_x pitch_y {clearance 2.0}} {
  set core [[ord::get_db_block] getCoreArea]
  set centres {}
  for {set y $y0} {$y < [spare_um [$core yMax]]} {set y [expr {$y + $pitch_y}]} {
    for {set x $x0} {$x < [spare_um [$core xMax]]} {set x [expr {$x + $pitch_x}]} {
      lappend centres [list $x $y]
    }
  }
  return [spare_free_centres $centres $clearance]
}

# mean place of the instances whose names match a glob, in microns
proc spare_anchor {pattern} {
  set count 0
  set sx 0.0
  set sy 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare_anchor: no instance matches $pattern"
  }
  return [list [spare_um [expr {$sx / $count}]] [spare_um [expr {$sy / $count}]]]
}

# the row whose span holds x and whose middle lies nearest y
proc spare_row {x y} {
  set best ""
  set distance 1e30
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set d [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $row
    }
  }
  return $best
}

# insertion
# Makes one cluster at each centre: the cells of ::spare_kinds in the
# flavours given (by default the design's usual ones: its flops' for the flop,
# its other cells' for the logic and the ties), each input on a tie of the
# cluster, and at most tie_fanout inputs on a tie (0: no limit, one tie). The
# cells are put in two lines across the centre, on the rows there, and are
# legal once spare_legalise or legalise_changed has run. Supply pins are
# joined by the design's global connections. Returns the count of clusters.
proc spare_insert {centres {tie_fanout 0} {flop_vt ""} {logic_vt ""}} {
  set block [ord::get_db_block]
  if {$flop_vt eq ""} {
    set flop_vt [spare_usual_vt flop]
  }
  if {$logic_vt eq ""} {
    set logic_vt [spare_usual_vt logic]
  }
  set masters {}
  foreach {kind base} $::spare_kinds {
    dict set masters $kind [spare_master $base [expr {$kind eq "sdff" ? $flop_vt : $logic_vt}]]
  }
  set tie_master [spare_master $::spare_tie $logic_vt]
  set tie_pin ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }
  set inputs 0
  foreach {kind master} $masters {
    incr inputs [llength [spare_inputs $master]]
  }
  set ties [expr {$tie_fanout > 0 ? ($inputs + $tie_fanout - 1) / $tie_fanout : 1}]
  set per_tie [expr {($inputs + $ties - 1) / $ties}]
  set digits [expr {max(2, [string length [expr {[llength $centres] - 1}]])}]
  set ::spare_centres {}
  set cluster 0
  foreach centre $centres {
    set label [format %0${digits}d $cluster]
    lassign $centre cx cy
    dict set ::spare_centres $label $centre
    set cells {}
    foreach {kind master} $masters {
      lappend cells $kind $master
    }
    for {set tie 0} {$tie < $ties} {incr tie} {
      lappend cells tie$tie $tie_master
    }
    set nets {}
    for {set tie 0} {$tie < $ties} {incr tie} {
      set name spare_${label}_lo$tie
      if {[$block findNet $name] ne "NULL"} {
        error "spare_insert: the design already has a net $name"
      }
      lappend nets [odb::dbNet_create $block $name]
    }
    # cells, in two lines of about equal width
    set width 0
    foreach {kind master} $cells {
      incr width [$master getWidth]
    }
    set line 0
    set placed 0
    set half [expr {$width / 2.0}]
    set pin 0
    set insts {}
    foreach {kind master} $cells {
      set name spare_${label}_$kind
      if {[$block findInst $name] ne "NULL"} {
        error "spare_insert: the design already has an instance $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend insts $inst
      if {[string match tie* $kind]} {
        [$inst findITerm $tie_pin] connect [lindex $nets [string range $kind 3 end]]
      } else {
        foreach input [spare_inputs $master] {
          [$inst findITerm $input] connect [lindex $nets [expr {$pin / $per_tie}]]
          incr pin
        }
      }
      if {$line == 0 && $placed + [$master getWidth] / 2.0 > $half} {
        set line 1
        set placed 0
      }
      set y [expr {[spare_dbu $cy] + ($line == 0 ? -1 : 1) * [$master getHeight] / 2}]
      set x [expr {[spare_dbu $cx] - round($half / 2.0) + $placed}]
      set row [spare_row $x $y]
      if {$row ne ""} {
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        set y [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr placed [$master getWidth]
    }
    incr cluster
  }
  global_connect
  set open 0
  foreach inst [$block getInsts] {
    if {[llength [spare_name_parts [$inst getName]]] == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "spare_insert: $open supply pins of spares are left open by the global connections"
  }
  puts "spare_insert: $cluster clusters of [expr {[dict size $masters]}] cells and $ties tie(s), flop flavour $flop_vt,\
    logic flavour $logic_vt, $inputs inputs a cluster, at most $per_tie a tie"
  return $cluster
}

# spare instances of the design
proc spare_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[llength [spare_name_parts [$inst getName]]] > 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Legalises the spares alone: every other placed instance is locked around
# detailed placement, as legalise_changed does, and no other may have moved.
# Returns the largest distance of a spare from its cluster's centre, in
# microns, where the centres are known.
proc spare_legalise {} {
  set locked {}
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[llength [spare_name_parts [$inst getName]]] > 0} {
      continue
    }
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "spare_legalise: detailed placement failed: $message"
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "spare_legalise: $moved cells other than spares moved"
  }
  set farthest 0.0
  if {[info exists ::spare_centres]} {
    foreach inst [spare_insts] {
      set label [lindex [spare_name_parts [$inst getName]] 0]
      if {![dict exists $::spare_centres $label]} {
        continue
      }
      lassign [dict get $::spare_centres $label] cx cy
      set box [$inst getBBox]
      set d [expr {hypot([spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] - $cx, \
        [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]] - $cy)}]
      set farthest [expr {max($farthest, $d)}]
    }
  }
  puts [format "spare_legalise: %d spares legal, the farthest %.2f um from its cluster's centre" \
    [llength [spare_insts]] $farthest]
  return $farthest
}

# dont_touch on the spares and their tie nets, so that repairs neither size,
# remove nor rebuffer them. The database then refuses any change to their
# pins, so a metal-only change clears it first on the cells and tie nets that
# it uses.
proc spare_hold {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [spare_insts] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
    incr count
  }
  puts "spare_hold: $count spares held"
}

# report
# Spares by kind and master, the cluster centres (stated, and the mean of the
# placed cells), and the farthest distance from any placed standard cell that
# is no spare to the nearest cluster's mean, by a scan over the instances,
# straight and along x plus y. Returns the straight distance.
proc spare_report {file} {
  set block [ord::get_db_block]
  set kinds {}
  set clusters {}
  foreach inst [spare_insts] {
    lassign [spare_name_parts [$inst getName]] label kind
    set key [list [regsub {^tie[0-9]+$} $kind tie] [[$inst getMaster] getName]]
    dict incr kinds $key
    set box [$inst getBBox]
    dict lappend clusters $label [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0}] [$inst getPlacementStatus]]
  }
  set means {}
  set spread {}
  foreach label [lsort [dict keys $clusters]] {
    set points [dict get $clusters $label]
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set mx [expr {$sx / [llength $points]}]
    set my [expr {$sy / [llength $points]}]
    dict set means $label [list $mx $my]
    set far 0.0
    foreach point $points {
      set far [expr {max($far, hypot([lindex $point 0] - $mx, [lindex $point 1] - $my))}]
    }
    dict set spread $label [spare_um $far]
  }

  set cells 0
  set worst -1.0
  set worst_cell ""
  set worst_manhattan -1.0
  set worst_manhattan_cell ""
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[spare_physical $master] || [llength [spare_name_parts [$inst getName]]] > 0} {
      continue
    }
    if {[lsearch -exact {PLACED LOCKED FIRM COVER} [$inst getPlacementStatus]] < 0} {
      incr unplaced
      continue
    }
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    set nearest_manhattan 1e30
    dict for {label mean} $means {
      set dx [expr {abs($x - [lindex $mean 0])}]
      set dy [expr {abs($y - [lindex $mean 1])}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
      set nearest_manhattan [expr {min($nearest_manhattan, $dx + $dy)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [list [$inst getName] [spare_um $x] [spare_um $y]]
    }
    if {$nearest_manhattan > $worst_manhattan} {
      set worst_manhattan $nearest_manhattan
      set worst_manhattan_cell [list [$inst getName] [spare_um $x] [spare_um $y]]
    }
  }

  set stream [open $file w]
  puts $stream "spares of $cells placed standard cells (physical cells, blocks and spares left out)"
  puts $stream [format "%-6s %-24s %6s" kind master count]
  set total 0
  set tie_count 0
  foreach key [lsort [dict keys $kinds]] {
    lassign $key kind master
    set count [dict get $kinds $key]
    puts $stream [format "%-6s %-24s %6d" $kind $master $count]
    if {$kind eq "tie"} {
      incr tie_count $count
    } else {
      incr total $count
    }
  }
  puts $stream [format "spares %d (%.2f%% of the placed standard cells), ties %d, clusters %d" \
    $total [expr {$cells > 0 ? 100.0 * $total / $cells : 0}] $tie_count [dict size $clusters]]
  puts $stream ""
  puts $stream "cluster centres (um): stated, mean of the placed cells, farthest cell from that mean"
  foreach label [lsort [dict keys $means]] {
    lassign [dict get $means $label] mx my
    set stated "       -        -"
    if {[info exists ::spare_centres] && [dict exists $::spare_centres $label]} {
      set stated [format "%8.2f %8.2f" {*}[dict get $::spare_centres $label]]
    }
    puts $stream [format "%s  %s  %8.2f %8.2f  %5.2f" $label $stated [spare_um $mx] [spare_um $my] [dict get $spread $label]]
  }
  puts $stream ""
  if {$worst >= 0} {
    puts $stream [format "farthest from its nearest cluster: %.2f um straight, at %s (%.2f %.2f)" \
      [spare_um $worst] {*}$worst_cell]
    puts $stream [format "farthest from its nearest cluster: %.2f um along x plus y, at %s (%.2f %.2f)" \
      [spare_um $worst_manhattan] {*}$worst_manhattan_cell]
  }
  if {$unplaced > 0} {
    puts $stream "$unplaced standard cells are not placed and were left out"
  }
  close $stream
  return [expr {$worst >= 0 ? [spare_um $worst] : -1}]
}

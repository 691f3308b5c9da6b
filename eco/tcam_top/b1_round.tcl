source [file join [file dirname [info script]] .. .. flow tcam_top settings.tcl]
source [file join [file dirname [info script]] .. c0.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

# B1 round of the top
# The round starts from B0's final database on the partition's B1 views, timed
# on the parasitics that sign-off extracted from it. It adds the partition
# enable by the cell and net edits below, which follow the synthesis of B1's
# RTL, and the spare cells, and writes its database as the stage final.
set round eco
start_stage $round
set dir $results/$round

read_timing
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [concat $dont_use {*_ASAP7_75t_SL}]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner [string map [list CORNER $tag] $::env(START_SPEF)]
}

set report_setup_bound 20
set report_hold_bound 10
set report_class_bound 200
c0_endpoint_classes max $report_setup_bound $dir/setup_before.rpt
c0_endpoint_classes min $report_hold_bound $dir/hold_before.rpt
c0_endpoint_classes max $report_class_bound $dir/classes_before.rpt
puts [format "SLVT share before: %.2f%%" [slvt_share]]
freeze_start

remove_fillers
global_route -start_incremental

# netlist edits
set block [ord::get_db_block]
set edited_nets {}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "b1: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "b1: $inst_name/$pin is unconnected"
  }
  return $net
}

# The synchronised pipe reset, low in reset, leaves the bypass gate of its
# synchroniser and is buffered and inverted on its way to the registers. Each
# net of that tree is listed with its level in reset.
proc reset_tree {} {
  set root [[[find_inst u_pipe_reset_sync.u_bypass] findITerm Y] getNet]
  set tree [dict create [$root getName] 0]
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net level]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} continue
      set out [[[$iterm getInst] findITerm Y] getNet]
      set out_level [expr {[string match INV* $master] ? !$level : $level}]
      dict set tree [$out getName] $out_level
      lappend queue $out $out_level
    }
  }
  return $tree
}

# the input of a register's D gate that carries the reset at the given level
proc reset_input {register level} {
  set driver [[pin_net $register D] getFirstOutput]
  set found {}
  foreach iterm [[$driver getInst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $::reset_nets [$net getName]]
        && [dict get $::reset_nets [$net getName]] == $level} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    error "b1: the D gate of $register has [llength $found] reset inputs at level $level, one expected"
  }
  return [lindex $found 0]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::edited_nets $net
  return $net
}

# a new cell next to the cell named by near, connected by pin and net
proc new_cell {name master near connections} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [db_name $name]]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    if {[lsearch -exact $::edited_nets $net] < 0} {
      lappend ::edited_nets $net
    }
  }
  set location [[find_inst $near] getLocation]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# A gate is named after the net that it drives, with _cell added, since a
# netlist can't give a cell and a net one name.
proc new_gate {name master near connections} {
  return [new_cell ${name}_cell $master $near $connections]
}

# Each new register takes the clock leaf and scan enable of the register
# named by near. Its scan input is wired by the chain step below.
# The start's clock nets are held against repair, so the hold is lifted for
# the connection alone.
proc new_register {name near d_net qn_net} {
  set clock [pin_net $near CLK]
  set enable [pin_net $near SE]
  $clock setDoNotTouch 0
  set inst [new_cell $name SDFHx1_ASAP7_75t_L $near [list CLK $clock D $d_net QN $qn_net SE $enable]]
  $clock setDoNotTouch 1
  return $inst
}

# start signals, as held registers give them (QN is the complement)
set slot_valid_n [pin_net {u_key_encoder.slot_valid_q$_SDFF_PP0_} QN]
set target_n {}
foreach bit {0 1 2} {
  lappend target_n [pin_net "u_key_encoder.slot_target_q\[$bit\]\$_DFF_P_" QN]
}
set addr_n {}
foreach bit {0 1 2 3} {
  lappend addr_n [pin_net "u_merge.slot_addr_q\[[expr {36 + $bit}]\]\$_DFF_P_" QN]
}

# The K2 slot register's D gate takes the pipe reset low in reset, and the
# merge's slot delay takes it high in reset. The new registers use the same
# nets, so they sit on the reset trees that already reach K2 and M0.
set reset_nets [reset_tree]
set reset_low_k2 [reset_input {u_key_fanout.action_valid_q$_SDFF_PP0_} 0]
set reset_high_m0 [reset_input {u_merge.slot_valid_q[4]$_SDFF_PP0_} 1]
puts "b1: reset nets [$reset_low_k2 getName] (K2, low in reset), [$reset_high_m0 getName] (M0, high in reset)"

# K2 decode of target 6
set near_k2 {u_key_fanout.action_valid_q$_SDFF_PP0_}
set decode_high [new_net b1_target6_high]
new_gate b1_target6_high NOR3x1_ASAP7_75t_R $near_k2 [list A $slot_valid_n B [lindex $target_n 2] \
  C [lindex $target_n 1] Y $decode_high]
set enable_write_d [new_net b1_enable_write_d]
new_gate b1_enable_write_d AND3x1_ASAP7_75t_R $near_k2 [list A $decode_high B [lindex $target_n 0] \
  C $reset_low_k2 Y $enable_write_d]
set enable_write_n [new_net b1_enable_write_n]
set registers [list [new_register {u_key_fanout.enable_write_q$_SDFF_PP0_} $near_k2 $enable_write_d $enable_write_n]]

# slot delay to M0, beside the merge's own
set previous_n $enable_write_n
set slot_enable_n {}
foreach stage {0 1 2 3 4} {
  set near "u_merge.slot_valid_q\[$stage\]\$_SDFF_PP0_"
  set d_net [new_net b1_slot_enable_d$stage]
  new_gate b1_slot_enable_d$stage NOR2x1_ASAP7_75t_R $near [list A $previous_n B $reset_high_m0 Y $d_net]
  set qn_net [new_net b1_slot_enable_n$stage]
  lappend registers [new_register "u_merge.slot_enable_q\[$stage\]\$_SDFF_PP0_" $near $d_net $qn_net]
  lappend slot_enable_n $qn_net
  set previous_n $qn_net
}

# enable register
# A bit loads the slot's address bit at the M0 edge of an enable slot and is
# set in reset. The AOI22 is the mux, fed with complements, so that its output
# is the next value itself.
set near_m0 {u_merge.slot_valid_q[4]$_SDFF_PP0_}
set load_n [lindex $slot_enable_n 4]
set load [new_net b1_enable_load]
new_gate b1_enable_load INVx1_ASAP7_75t_R $near_m0 [list A $load_n Y $load]
set enable_n {}
foreach part {0 1 2 3} {
  set hold_n [new_net b1_part_enable_n$part]
  set next [new_net b1_part_enable_next$part]
  new_gate b1_part_enable_next$part AOI22x1_ASAP7_75t_R $near_m0 [list A1 $load A2 [lindex $addr_n $part] \
    B1 $load_n B2 $hold_n Y $next]
  set d_net [new_net b1_part_enable_d$part]
  new_gate b1_part_enable_d$part OR2x2_ASAP7_75t_R $near_m0 [list A $next B $reset_high_m0 Y $d_net]
  lappend registers [new_register "u_merge.part_enable_q\[$part\]\$_SDFFE_PP1P_" $near_m0 $d_net $hold_n]
  lappend enable_n $hold_n
}

# hit masks
# Every load of a partition's hit moves to the masked hit, so the merge's
# gates are as A0 has them, with the mask ahead of them.
foreach part {0 1 2 3} {
  set hit [pin_net u_part$part res_hit]
  set loads [lmap iterm [$hit getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set near [[[lindex $loads 0] getInst] getName]
  set enable [new_net b1_part_enable$part]
  new_gate b1_part_enable$part INVx1_ASAP7_75t_R $near [list A [lindex $enable_n $part] Y $enable]
  set masked [new_net b1_masked_hit$part]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $masked
  }
  new_gate b1_masked_hit$part AND2x2_ASAP7_75t_R $near [list A $hit B $enable Y $masked]
  puts "b1: partition $part hit masked ahead of [llength $loads] loads"
}

# target 7 alone is discarded
# The write assembly's done gate takes the AND of target bits 2 and 1 from
# AO32 input pair B1 and B2. Bit 2 is replaced by the AND of bits 2 and 0, so
# only target 7 is refused.
set target_bits {}
foreach bit {0 1 2} {
  set qn [pin_net "u_write_path.u_assembly.target_q\[$bit\]\$_DFFE_PP_" QN]
  lappend target_bits $qn
}

# the net that carries a register's value, through hold buffers and one inverter
proc value_net {qn} {
  set net $qn
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match INV* $master]} {
        return [[[$iterm getInst] findITerm Y] getNet]
      }
      if {[string match BUF* $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "b1: no inverter after [$qn getName]"
    }
    set net $next
  }
}

lassign [lmap qn $target_bits {value_net $qn}] bit0 bit1 bit2
set done_gates {}
foreach iterm [$bit2 getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "AO32x1_ASAP7_75t_R" && [$iterm getMTerm] ne "NULL"
      && [[$iterm getMTerm] getName] eq "B2" && [[$inst findITerm B1] getNet] eq $bit1} {
    lappend done_gates $inst
  }
}
if {[llength $done_gates] != 1} {
  error "b1: [llength $done_gates] done gates found, one expected"
}
set done_gate [lindex $done_gates 0]
set bits20 [new_net b1_target_bits20]
new_gate b1_target_bits20 AND2x2_ASAP7_75t_R [$done_gate getName] [list A $bit2 B $bit0 Y $bits20]
[$done_gate findITerm B2] disconnect
[$done_gate findITerm B2] connect $bits20

# scan
# The new registers join the pipe chain of the merge's slot_valid_q[4], just
# ahead of it, in the order of the pipeline. The chain inverts at each
# register, as every chain of the design does.
set chain_next [find_inst {u_merge.slot_valid_q[4]$_SDFF_PP0_}]
set chain_in [[$chain_next findITerm SI] getNet]
$chain_next setDoNotTouch 0
[$chain_next findITerm SI] disconnect
foreach register $registers {
  [$register findITerm SI] connect $chain_in
  set chain_in [[$register findITerm QN] getNet]
}
[$chain_next findITerm SI] connect $chain_in
$chain_next setDoNotTouch 1
puts "b1: [llength $registers] registers added to the chain of [$chain_next getName]"
lappend edited_nets $chain_in $bits20 $bit2
foreach register $registers {
  lappend edited_nets [[$register findITerm SI] getNet]
}
foreach part {0 1 2 3} {
  lappend edited_nets [pin_net u_part$part res_hit]
}
puts "changes after the edits: [report_changes $dir/changes_edits.rpt]"

# spare cells
# Clusters stand about 50 um apart on the middle lines of both arms of the
# spine, clear of the header regions at the ends of the vertical arm and of
# the action memories in the horizontal one, with two more beside the merge.
# New cells and spares are then legalised with every start cell locked.
set part_boxes [lmap part {u_part0 u_part1 u_part2} {box_um [find_inst $part]}]
set arm_x [expr {([lindex $part_boxes 0 2] + [lindex $part_boxes 1 0]) / 2.0}]
set arm_y [expr {([lindex $part_boxes 2 3] + [lindex $part_boxes 0 1]) / 2.0}]
set spare_centres {}
foreach y {30 80 130 180 230 280 380 430 480 530 580 630} {
  lappend spare_centres [list $arm_x $y]
}
foreach x {25 75 125 175 225 275 325 453.32 503.43 553.54 603.66 658 713} {
  lappend spare_centres [list $x $arm_y]
}
lassign [spare_anchor u_merge.*] merge_x merge_y
lappend spare_centres [list $arm_x $arm_y] [list [expr {$merge_x - 30.0}] [expr {$arm_y - 11.0}]] \
  [list [expr {$merge_x - 30.0}] [expr {$arm_y + 14.0}]]
spare_insert [spare_free_centres $spare_centres]
legalise_changed
spare_hold
check_placement -verbose -report_file_name $dir/check_placement_edits.rpt

# Wires of every net whose pins changed are taken up, so the router joins
# the new pins afresh.
foreach net [lsort -unique $edited_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# repair
set eco_setup_margin [round_setting ECO_SETUP_MARGIN 6]
set eco_hold_margin [round_setting ECO_HOLD_MARGIN $hold_margin]
set ::eco_setup_options [list -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp]
set ::eco_hold_options [list -hold -hold_margin $eco_hold_margin -skip_pin_swap]
hook eco_repair
repair_timing {*}$::eco_setup_options
repair_timing {*}$::eco_hold_options
buffer_bare_ports
legalise_changed
check_placement -verbose -report_file_name $dir/check_placement.rpt
global_route -end_incremental

detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer
hook eco_route_end
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $dir/check_placement_filled.rpt

set changes [report_changes $dir/changes.rpt]
puts "changes from B0: $changes"
puts [format "spares: farthest cell %.1f um from a cluster" [spare_report $dir/spares.rpt]]
puts [format "SLVT share after: %.2f%%" [slvt_share]]

set stage final
start_stage $stage
save_stage $stage
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $results/$stage/$design.v

set gds_files [list $part_gds]
foreach vt {R L SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set command [list [setting PYTHON python3] scripts/merge_gds.py --def $results/$stage/$design.def \
  --tech $platform_dir/KLayout/asap7.lyt --out $results/$stage/$design.gds --allow-empty {fakeram.*}]
foreach lef [concat [list $tech_lef] $cell_lefs [list $action_lef $part_lef]] {
  lappend command --lef $lef
}
foreach gds $gds_files {
  lappend command --gds $gds
}
exec {*}$command > $results/$stage/merge_gds.log 2>@1

# after, on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$design.spef
read_spef $dir/$design.spef
c0_endpoint_classes max $report_setup_bound $dir/setup_after.rpt
c0_endpoint_classes min $report_hold_bound $dir/hold_after.rpt
c0_endpoint_classes max $report_class_bound $dir/classes_after.rpt
worst_paths_report max 20 $dir/worst_after.rpt
report_worst_slack -max > $dir/slack_after.rpt
report_worst_slack -min >> $dir/slack_after.rpt
exit

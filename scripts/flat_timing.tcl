source [file join [file dirname [info script]] timing_common.tcl]

set mode [setting MODE func]
set corner [setting CORNER SS]
set report [setting REPORT flat_timing_${mode}_${corner}.rpt]
set partitions {u_part0 u_part1 u_part2 u_part3}
set signoff_out [setting SIGNOFF_OUT build/signoff]
set part_netlist [setting PART_NETLIST $signoff_out/tcam_part/layout/final.v]
set top_netlist [setting TOP_NETLIST $signoff_out/tcam_top/layout/final.v]
set part_spef [string map [list CORNER $corner] [setting PART_SPEF $signoff_out/tcam_part/parasitics/CORNER.spef]]
set top_spef [string map [list CORNER $corner] [setting TOP_SPEF $signoff_out/tcam_top/parasitics/CORNER.spef]]
set sdc [setting SDC constraints/tcam_top.$mode.sdc]
set library_dir [setting LIBRARY_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set failed 0

if {[catch {
    require_files [list $part_netlist $top_netlist $part_spef $top_spef $sdc]

    # libraries
    read_corner_libraries $library_dir $corner $report
    read_liberty $library_dir/fakeram7_64x256.lib
    read_liberty $library_dir/fakeram_256x64.lib

    # netlists
    read_verilog $part_netlist
    read_verilog $top_netlist
    link_design tcam_top

    # parasitics
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $part_spef
    }

    # constraints
    # Sign-off holds scan_en by case analysis, which SCAN_FREE would lift.
    unset -nocomplain ::env(SCAN_FREE)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # partition exceptions
    # The partition's constraints give its write data two cycles, with the
    # hold check one cycle back, up to the memories and the masks' D pins, and
    # derate its typical-only memories twice.
    # Only these are repeated here, since its port budgets would replace the
    # top's.
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
    foreach partition $partitions {
        set holding [get_cells [list $partition/hold0_q* $partition/hold1_q*]]
        set written [concat [get_pins $partition/*/wd_in*] [get_pins [list $partition/mask_a_q*/D $partition/mask_b_q*/D]]]
        set_multicycle_path 2 -setup -from $holding -to $written
        set_multicycle_path 2 -hold -from $holding -to $written
    }

    # reports
    set output [open $report w]
    puts $output "flat timing of tcam_top, mode $mode, corner $corner"
    puts $output "netlists $top_netlist $part_netlist"
    puts $output "parasitics $top_spef, $part_spef in each partition"
    close $output
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set output [open $report a]
    puts $output $annotation

    # checks
    set open 0
    foreach partition $partitions {
        foreach pin [get_pins $partition/*] {
            if {![llength [get_nets -quiet -of_objects $pin]]} {
                incr open
            }
        }
    }
    result [expr {$open == 0}] "links: $open pins of the partitions without a net"
    # Spare cells have their outputs open and their inputs, the flop's clock
    # too, tied until a change uses them, so they are counted apart.
    if {![regexp {Found (\d+) unannotated drivers\.\n((?:\s+\S+\n)*)} $annotation -> count listed]} {
        error "no count of unannotated drivers in the annotation report"
    }
    set drivers [regexp -all -inline {\S+} $listed]
    if {[llength $drivers] != $count} {
        error "the annotation report counts $count unannotated drivers and lists [llength $drivers]"
    }
    set spare_outputs [llength [lsearch -all -regexp $drivers {(^|/)spare_\d+_[a-z0-9]+/}]]
    set unannotated [expr {$count - $spare_outputs}]
    result [expr {$unannotated == 0}] "parasitics: $unannotated drivers without parasitics, and $spare_outputs open spare outputs"
    set spare_flops 0
    set registers 0
    foreach register [all_registers -edge_triggered] {
        if {[regexp {(^|/)spare_\d+_sdff$} [get_full_name $register]]} {
            incr spare_flops
        } else {
            incr registers
        }
    }
    set clocked [llength [all_registers -edge_triggered -clock [all_clocks]]]
    result [expr {$clocked == $registers}] "clocks: $clocked of $registers registers clocked, and $spare_flops spare flops with a tied clock"
    foreach {check side} {setup max hold min} {
        set slack [worst_slack -$side]
        if {$slack eq "" || abs($slack) >= 1e29} {
            result 0 "$check: no path timed"
        } else {
            set below [sta::endpoint_violation_count $side]
            result [expr {$slack >= 0}] [format "%s: worst slack %.1f ps, %d endpoints below zero" $check $slack $below]
        }
    }
} message]} {
    puts "FLAT FAIL: $message"
    exit 1
}

set verdict [expr {$failed ? "FLAT FAIL" : "FLAT PASS"}]
puts $output $verdict
close $output
puts "$verdict: $mode $corner, report $report"
exit [expr {$failed ? 1 : 0}]

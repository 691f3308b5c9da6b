source [file join [file dirname [info script]] timing_common.tcl]

proc link_slack {from to} {
    set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set corner [setting CORNER FF]
set report [setting REPORT scan_link_hold_$corner.rpt]
set netlist [setting NETLIST build/signoff/tcam_part/layout/final.v]
set spef [string map [list CORNER $corner] [setting SPEF build/signoff/tcam_part/parasitics/CORNER.spef]]
set sdc [setting SDC constraints/tcam_part.shift.sdc]
set library_dir [setting LIBRARY_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set failed 0
set output [open $report w]

if {[catch {
    require_files [list $netlist $spef $sdc]

    # libraries
    read_corner_libraries $library_dir $corner $report
    read_liberty $library_dir/fakeram7_64x256.lib

    read_verilog $netlist
    link_design tcam_part
    read_spef $spef

    unset -nocomplain ::env(SCAN_FREE)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    puts $output "hold of scan links from holding registers to mask registers, corner $corner"
    puts $output "netlist $netlist"
    puts $output "parasitics $spef"
    puts $output "constraints $sdc"
    puts $output ""

    # links
    # The previous flop of a chain is the start of the one path into a scan input.
    set holding [get_cells -quiet {hold0_q* hold1_q*}]
    set masks [get_cells -quiet {mask_a_q* mask_b_q*}]
    if {[llength $holding] == 0 || [llength $masks] == 0} {
        error "[llength $holding] holding registers and [llength $masks] mask registers found"
    }
    set links {}
    foreach mask $masks {
        set scan_input [get_pins -quiet [get_full_name $mask]/SI]
        if {![llength $scan_input]} {
            error "mask register [get_full_name $mask] has no SI pin"
        }
        set paths [find_timing_paths -path_delay min -to $scan_input -group_path_count 1]
        if {![llength $paths]} {
            error "no hold path ends at [get_full_name $scan_input]"
        }
        set start [get_property [lindex $paths 0] startpoint]
        set start_cell [get_cells -quiet -of_objects $start]
        if {[llength $start_cell] && [regexp {^hold[01]_q} [get_full_name $start_cell]]} {
            lappend links [list $start_cell $scan_input]
        }
    }

    # slack with the constraints as read
    set given {}
    foreach link $links {
        lassign $link start scan_input
        lappend given [link_slack $start $scan_input]
    }

    # slack with the link timed as one cycle
    # An exception to the scan input pin is more specific than one to the
    # mask cell, so it takes over wherever the constraints cover the link.
    foreach link $links {
        lassign $link start scan_input
        set_multicycle_path 1 -setup -from $start -to $scan_input
        set_multicycle_path 0 -hold -from $start -to $scan_input
    }
    set covered 0
    set missed 0
    set worst ""
    puts $output [format "%-36s %-36s %12s %12s" "from" "to" "as read" "one cycle"]
    foreach link $links slack $given {
        lassign $link start scan_input
        set plain [link_slack $start $scan_input]
        if {$slack eq "" || $plain eq ""} {
            error "no hold path from [get_full_name $start] to [get_full_name $scan_input]"
        }
        puts $output [format "%-36s %-36s %12.1f %12.1f" [get_full_name $start] [get_full_name $scan_input] $slack $plain]
        if {abs($slack - $plain) > 0.05} {
            incr covered
        }
        if {$plain < 0} {
            incr missed
        }
        if {$worst eq "" || $plain < $worst} {
            set worst $plain
        }
    }
    puts $output ""
    set worst_text [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]
    result 1 "links: [llength $links] from [llength $holding] holding registers into [llength $masks] mask registers"
    result [expr {$covered == 0}] "exceptions: $covered links timed otherwise than as one cycle"
    result [expr {$missed == 0}] "hold: worst link $worst_text, $missed links below zero"
} message]} {
    puts "LINKS FAIL: $message"
    puts $output "LINKS FAIL: $message"
    close $output
    exit 1
}

set verdict [expr {$failed ? "LINKS FAIL" : "LINKS PASS"}]
puts $output $verdict
close $output
puts "$verdict: $corner, report $report"
exit [expr {$failed ? 1 : 0}]

# settings from the make include, as name=value words
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> name value]} {
        error "synth.tcl: expected name=value, got '$word'"
    }
    set $name $value
}
foreach name {parameters blackboxes defines} {
    if {![info exists $name]} {
        set $name {}
    }
}

set_thread_count $threads

# slow corner, standard cells first (they set the units) and macros last
foreach library $libraries {
    read_liberty $library
}
set_dont_use $dont_use

# registers as written, each holding the RTL's value and never its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
foreach module $blackboxes {
    lappend options -blackbox $module
}
foreach define $defines {
    lappend options -define $define
}
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates from the RTL stay, also where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $work/stages

# results
write_netlist $out/$top.v
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_checks -path_count 20 > $out/$top.paths.txt
report_estimate -path_count 4 > $out/$top.estimate.txt

# cell counts by kind and threshold
set counts [dict create cells 0 macros 0 registers 0 clock_gates 0 buffers_and_ties 0 L 0 R 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> threshold]} {
        dict incr counts macros
        continue
    }
    dict incr counts $threshold
    switch -glob $master {
        DFF* - SDF* { dict incr counts registers }
        ICG* { dict incr counts clock_gates }
        BUF* - HB* - TIE* { dict incr counts buffers_and_ties }
    }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set report [open $out/$top.counts.txt w]
foreach name {cells macros registers clock_gates buffers_and_ties} {
    puts $report [format "%-18s %7d" $name [dict get $counts $name]]
}
foreach {name threshold} {lvt L rvt R slvt SL} {
    set count [dict get $counts $threshold]
    puts $report [format "%-18s %7d  %5.1f%% of standard cells" $name $count [expr {100.0 * $count / max($standard, 1)}]]
}
close $report

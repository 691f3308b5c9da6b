proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc result {passed line} {
    if {!$passed} {
        incr ::failed
    }
    set line "[expr {$passed ? "PASS" : "FAIL"}] $line"
    puts $line
    puts $::output $line
}

proc require_files {files} {
    foreach file $files {
        if {![file readable $file]} {
            error "no file $file"
        }
    }
}

# kit libraries of one corner
# The kit's cells have timing groups on output ports, which OpenSTA skips.
# The kit makes the clock gate's arc conditional on its enables, and OpenSTA
# then passes no clock edge where case analysis holds SE at 1, as in shift
# mode. A copy without the condition, written beside the report and deleted
# once read, keeps those registers timed, as sign-off does.
proc read_corner_libraries {library_dir corner scratch} {
    if {$corner ni {SS FF}} {
        error "corner $corner is neither SS nor FF"
    }
    suppress_msg 1212
    foreach kind {AO INVBUF OA SIMPLE} {
        foreach vt {LVT RVT SLVT} {
            read_liberty [lindex [glob $library_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*] 0]
        }
    }
    foreach vt {LVT RVT SLVT} {
        set source [lindex [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
        set input [open $source]
        set text [read $input]
        close $input
        set copy $scratch.[file tail $source]
        set output [open $copy w]
        puts -nonewline $output [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
        close $output
        read_liberty $copy
        file delete $copy
    }
}

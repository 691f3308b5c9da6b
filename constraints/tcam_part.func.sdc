set pipe_period 869.5
if {[info exists ::env(PIPE_PERIOD_PS)]} {
    set pipe_period $::env(PIPE_PERIOD_PS)
}

# pipe clock
create_clock -name pipe_clk -period $pipe_period [get_ports pipe_clk]
set_clock_uncertainty -setup 25 [get_clocks pipe_clk]
set_clock_uncertainty -hold 8 [get_clocks pipe_clk]

# functional mode
# test mode off in functional mode
set_case_analysis 0 [get_ports test_mode]
# The layout flow runs with SCAN_FREE=1, which leaves scan_en free so that the
# shift paths get hold repair. Sign-off holds it here.
if {!([info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE))} {
    # scan shift off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] tcam_part.sdc]

# released A0 layout
# A0's partition was laid out and released with the write-data exception on
# the whole mask registers, scan inputs included. Its layout flow sets
# A0_LAYOUT and keeps that, so that make rebuilds the released database.
# Sign-off, flat timing and the ECO rounds leave it out and time these scan
# links as one cycle.
if {[info exists ::env(A0_LAYOUT)] && $::env(A0_LAYOUT)} {
    set released_links [get_pins -quiet {mask_a_q*/SI mask_b_q*/SI}]
    if {[llength $released_links]} {
        set_multicycle_path 2 -setup -from $holding -to $released_links
        set_multicycle_path 2 -hold -from $holding -to $released_links
    }
}

# With SCAN_FREE the layout flow times scan_en too. It only changes between
# shift and capture at the 100 MHz test clock, so its paths get one shift
# period, not one pipe period.
if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)} {
    set_max_delay -from [get_ports scan_en] 10000
}

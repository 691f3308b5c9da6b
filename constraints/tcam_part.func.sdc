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

# With SCAN_FREE the layout flow times scan_en too. It only changes between
# shift and capture at the 100 MHz test clock, so its paths get one shift
# period, not one pipe period.
if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)} {
    set_max_delay -from [get_ports scan_en] 10000
}

set pipe_period 869.5
if {[info exists ::env(PIPE_PERIOD_PS)]} {
    set pipe_period $::env(PIPE_PERIOD_PS)
}

# pipe clock
create_clock -name pipe_clk -period $pipe_period [get_ports pipe_clk]
set_clock_uncertainty -setup 25 [get_clocks pipe_clk]
set_clock_uncertainty -hold 8 [get_clocks pipe_clk]

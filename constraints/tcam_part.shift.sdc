set pipe_period 10000

# shift clock on the pipe clock port
create_clock -name pipe_clk -period $pipe_period [get_ports pipe_clk]
set_clock_uncertainty -setup 25 [get_clocks pipe_clk]
set_clock_uncertainty -hold 8 [get_clocks pipe_clk]

# shift mode
# every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# test mode on, as during the whole test
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tcam_part.sdc]

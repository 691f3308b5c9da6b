set pipe_period 10000
set ring_period 10000

# shift clock on both clock ports
create_clock -name pipe_clk -period $pipe_period [get_ports pipe_clk]
set_clock_uncertainty -setup 25 [get_clocks pipe_clk]
set_clock_uncertainty -hold 8 [get_clocks pipe_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# shift mode
# every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# test bypass on, as during the whole test
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tcam_top.sdc]

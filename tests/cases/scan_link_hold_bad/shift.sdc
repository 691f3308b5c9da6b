# shift clock
create_clock -name pipe_clk -period 10000 [get_ports pipe_clk]
set_clock_uncertainty -setup 25 [get_clocks pipe_clk]
set_clock_uncertainty -hold 8 [get_clocks pipe_clk]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# write data, with the mask registers named as cells
set holding [get_cells {hold0_q* hold1_q*}]
set written [get_cells {mask_a_q* mask_b_q*}]
set_multicycle_path 2 -setup -from $holding -to $written
set_multicycle_path 2 -hold -from $holding -to $written

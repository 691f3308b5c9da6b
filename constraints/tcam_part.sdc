# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
# The match memories have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# ports, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pipe_ports [at_mean_arrival pipe_clk]

# Inputs come from the top's K2 registers and outputs go to its M0 registers,
# each across about 300 um of spine. Of the period, the top keeps 40% for K2
# and the spine on the way in, and 55% for the spine and the merge into M0.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$pipe_ports -max [expr {0.40 * $pipe_period}] $inputs
set_input_delay {*}$pipe_ports -min 0 $inputs
set_output_delay {*}$pipe_ports -max [expr {0.55 * $pipe_period}] [all_outputs]
set_output_delay {*}$pipe_ports -min 0 [all_outputs]

# write data
set holding [get_cells {hold0_q* hold1_q*}]
set written [concat [get_pins */wd_in*] [get_pins {mask_a_q*/D mask_b_q*/D}]]
# A holding register is loaded at least two cycles before the slot that writes
# from it and is not reloaded at that edge or the one before, as the assertions
# on hold_load in the K2 fan-out check, so its paths to wd_in and to the masks'
# D pins take two cycles. In shift mode the masks load from their scan inputs,
# and what the memories take is no part of the scan test. The scan inputs stay
# out, because every scan flop loads at every shift edge.
set_multicycle_path 2 -setup -from $holding -to $written
# No edge that writes from a holding register also loads it, so the hold check
# at the launch edge guards no write. Moving it back one cycle spares the
# 8,192 wd_in pins their hold buffers.
set_multicycle_path 2 -hold -from $holding -to $written

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
# The action memories have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# ports, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pipe_ports [at_mean_arrival pipe_clk]
set ring_ports [at_mean_arrival ring_clk]

# key, west edge
set_input_delay {*}$pipe_ports -max 375 [get_ports key_*]
set_input_delay {*}$pipe_ports -min 0 [get_ports key_*]

# result, east edge
set_output_delay {*}$pipe_ports -max 335 [get_ports res_*]
set_output_delay {*}$pipe_ports -min 0 [get_ports res_*]

# header bus, north to south
set_input_delay {*}$pipe_ports -max 455 [get_ports hdr_in*]
set_input_delay {*}$pipe_ports -min 0 [get_ports hdr_in*]
set_output_delay {*}$pipe_ports -max 455 [get_ports hdr_out*]
set_output_delay {*}$pipe_ports -min 0 [get_ports hdr_out*]

# ring, east edge
set_input_delay {*}$ring_ports -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring_ports -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_ports -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring_ports -min 0 [get_ports ring_out_*]

# test ports
# Chains 6 and 7 shift in the ring domain and the others in the pipe domain.
# Scan ports get a fifth of their clock's period, so that a partition's chain
# still meets that partition's own input and output budgets through the spine.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$pipe_ports -max [expr {0.20 * $pipe_period}] $test_inputs
set_input_delay {*}$pipe_ports -min 0 $test_inputs
foreach {ports period chains} [list \
        $pipe_ports $pipe_period {0 1 2 3 4 5 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23} \
        $ring_ports $ring_period {6 7}] {
    set scan_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
    set scan_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
    set_input_delay {*}$ports -max [expr {0.20 * $period}] $scan_inputs
    set_input_delay {*}$ports -min 0 $scan_inputs
    set_output_delay {*}$ports -max [expr {0.20 * $period}] $scan_outputs
    set_output_delay {*}$ports -min 0 $scan_outputs
}

# resets
# Each reset port is asynchronous and feeds only the first stage of its
# synchroniser, so its path is bounded by one period of that domain's clock.
set_max_delay -ignore_clock_latency -from [get_ports pipe_rst_n] $pipe_period
# no hold check on an asynchronous reset port
set_false_path -hold -from [get_ports pipe_rst_n]
# ring reset, bounded like the pipe reset
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# no hold check on an asynchronous reset port
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
# Rows cross to the pipe clock as held data behind a synchronised toggle, and
# acknowledges and resets cross through two-stage synchronisers, so paths
# between the clocks are bounded by one period of the faster clock.
set crossing_bound [expr {min($pipe_period, $ring_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pipe_clk] $crossing_bound
# the synchronisers take the place of a hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pipe_clk]
# acknowledges and the pipe reset towards the ring clock, bounded the same way
set_max_delay -ignore_clock_latency -from [get_clocks pipe_clk] -to [get_clocks ring_clk] $crossing_bound
# the synchronisers take the place of a hold check
set_false_path -hold -from [get_clocks pipe_clk] -to [get_clocks ring_clk]

# write data
set entries [get_cells {u_write_path.u_pipe_queue.u_entry*.data_q*}]
set written [concat [get_pins */wd_in*] [get_cells {u_key_encoder.bank*_q*}]]
# A write-queue entry is loaded at least two cycles before the slot that writes
# from it and is not reloaded at that edge or the one before, as the two-cycle
# rule in tcam_write_pipe_entry and the entry checks in tcam_key_encoder and
# tcam_action assert, so its paths to the action memories' wd_in and to the
# boundary banks take two cycles.
set_multicycle_path 2 -setup -from $entries -to $written
# hold stays at the launch edge
set_multicycle_path 1 -hold -from $entries -to $written

# kit
set design tcam_part
set site asap7sc7p5t
set vt_tags {R L SL}
set tap_master TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set macro_master fakeram7_64x256

# floorplan
set target_utilisation 0.52
set row_height 0.27

# Die sides are whole multiples of these so that the MY, MX and R180 copies keep
# rows, sites and the M1 to M5 tracks in step with the top.
set die_step_x 0.432
set die_step_y 2.16
set die_margin 2.16

# A match macro's name gives its slice and its half, which is a for rules 0 to
# 255 and b for the rest.
set macro_slice_half {u_ram_s(\d+)_([ab])\M}
set macro_halves {a b}
set slot_register_pattern {u_slot_s*}
set macro_rows 6
set macro_row_gap 2.16
set macro_halo_x 0.54

# Rows are cut a whole row gap above and below each memory, so the plain gaps
# hold no rows and no tap or endcap lands under their blockages.
set macro_halo_y 2.16
set plain_gap_limit 12.0

# Space beside the address and control pins for hold buffers, about five a pin,
# held by a soft blockage so that the legaliser can still use it.
set macro_hold_pins {addr_in* ce_in we_in}
set hold_buffers_per_pin 5
set hold_buffer BUFx2_ASAP7_75t_R
set hold_strip_density 0.5

set tap_distance 25

# pins
set pin_layer_south M5
set pin_layer_east M4
set pin_tracks 4
set pin_length 0.384
set pins_south {
  pipe_clk
  pipe_rst_n key_valid key_data wr_ram wr_row wr_mask wr_sel
}
set pins_east {
  res_valid res_hit res_index
  hold_load hold_data
  scan_en test_mode scan_in scan_out
}

# scan
set scan_chains 4
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_keep_plain {*sync_stage1*}
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_band 10.0

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m6_strap_offset 1.0

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.70
set ocv_derate 0.05
set match_endpoints 256

# clock tree
# The tree is built from the register side's LVT buffers, and clock wires are
# estimated on M5, where the tree is routed, not at the kit's mean.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set cts_max_skew 30

# Setup is repaired towards the B0 period, 869.5 - 833.3 ps. Hold keeps room
# for sign-off, which read the holding registers' inputs 8 ps worse than the
# flow, and for the top's flat timing, which reads block hold 4 to 6 ps worse.
set setup_margin 36
set hold_margin 20

# global route
# The global router fills gcells up to their tracks, which is more than the
# detailed router can fill with ease beside the memories' pin edges.
set layer_adjustments {M2-M3 0.15 M4-M6 0.1}

# finish
# Each threshold has fillers of its own, and a gap takes those of its
# neighbours' threshold.
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

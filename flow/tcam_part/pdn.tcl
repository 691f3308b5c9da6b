source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

open_stage floorplan {}
run_hook pdn

add_global_connection -net $power_net -pin_pattern "^${power_net}$" -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# cell grid
# The M6 straps are the partition's supply pins, and the top lands its M7
# straps on them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
# The cell grid's M5 straps run over the memories and meet their M4 stripes.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_master \
  -orient {R0 MY} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_supplies
set reports [stage_dir pdn]
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $reports/$net.grid.rpt
}

run_hook pdn_end
save_stage pdn grid
exit

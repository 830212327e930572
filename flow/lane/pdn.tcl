set out build/lw_lane
set_thread_count $::env(THREADS)
read_db $out/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# TopMetal1 straps are the block's supply pins, so the top reaches them from
# TopMetal2 without any ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 49.20 -offset 24.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# line buffer grid
# The macro's VDD!, VDDARRAY! and VSS! are vertical Metal4 stripes, so
# horizontal Metal5 straps cross them and carry the supply up to TopMetal1.
set buffer [get_full_name [lindex [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x32_c2_bm_bist"] 0]]
define_pdn_grid -name line_buffer -macro -instances $buffer -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid line_buffer -layer Metal5 -width 2.20 -pitch 15.12 -offset 5.0
add_pdn_connect -grid line_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid line_buffer -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_pdn.odb

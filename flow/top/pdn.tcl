set out $::env(OUT)
set_thread_count $::env(THREADS)
read_db $out/2_floorplan.odb

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and mesh
# The ring takes the core supply from the VDD and VSS pads on all four sides,
# and also meets the core rails that run through every pad of the ring. The
# mesh runs over the whole core, the monitor keep-out included.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 8.0 -spacings 3.0 \
    -core_offsets 4.0 -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# bank rows
# In R0 and MX the macro's VDD!, VDDARRAY! and VSS! stripes are vertical
# Metal4, so horizontal Metal5 straps cross them. VDD! reaches only 39 um in
# from the pin edge, and the 15.12 um pitch puts three straps of each net there.
define_pdn_grid -name bank_rows -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
    -orient {R0 MX R180 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid bank_rows -layer Metal5 -width 2.20 -pitch 15.12 -offset 5.0
add_pdn_connect -grid bank_rows -layers {Metal4 Metal5}
add_pdn_connect -grid bank_rows -layers {Metal5 TopMetal1}

# bank columns
# In R90 and R270 the Metal4 stripes are horizontal. Vertical TopMetal1 straps
# reach them through Via4 and TopVia1 stacks, which leaves Metal5 free for the
# signals that cross the columns.
define_pdn_grid -name bank_columns -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
    -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid bank_columns -layer TopMetal1 -width 4.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid bank_columns -layers {Metal4 TopMetal1}
add_pdn_connect -grid bank_columns -layers {TopMetal1 TopMetal2}

# lanes and monitor
# Both blocks bring their supply up as TopMetal1 pins, which the mesh joins
# from TopMetal2 with no straps of its own.
define_pdn_grid -name blocks -macro -cells {lw_lane lw_monitor} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_pdn.odb

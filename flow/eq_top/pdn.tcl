# Top power grid

# Connect cell, SRAM and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, TopMetal1 in the cross and TopMetal2 over everything
# TopMetal1 stops at the partitions, whose own TopMetal1 carries their grid.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 10.0
# Join the rails to TopMetal1 by stacks two cuts wide
# A stack as wide as the strap blocked five or six Metal2 and Metal4 tracks
# beside every strap, the whole height of the core.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Partitions: TopMetal2 down onto their TopMetal1 pins
define_pdn_grid -macro -name part_grid -voltage_domains CORE -cells eq_part -grid_over_boundary
add_pdn_connect -grid part_grid -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAMs' upright Metal4 supply pins, joined to TopMetal1
define_pdn_grid -macro -name sram_grid -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

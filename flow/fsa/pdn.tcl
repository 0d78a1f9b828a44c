# Power grid

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Block supply pins are the TopMetal1 straps, where the chip's TopMetal2 grid
# lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The Metal5 straps run parallel to the rails, so they sit halfway between two
# rails, clear of the rails' via stacks to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 39.69 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Build the macro grid
# The SRAM supply pins run upright on Metal4, most of them only 39 to 47 um
# from the signal edge, so the Metal5 stripes are dense enough to cross them
# there with both nets.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 5.8 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

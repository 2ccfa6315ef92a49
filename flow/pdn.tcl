# Power grid: Metal1 rails, TopMetal1 stripes as the block's supply pins, and
# Metal5 stripes over every SRAM

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The rails run east and west like Metal5, so they are fed from the
# TopMetal1 stripes by via stacks at every crossing. TopMetal2 is left to the
# chip, which joins the block where its straps cross these stripes.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 20.0 -pitch 60.0 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! bars run north and south on Metal4.
# Metal5 stripes cross them every 10 um, so each bar, including the short
# periphery ones of VDD!, meets at least one stripe of its net.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

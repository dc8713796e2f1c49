# Power grid of cssrx
# Metal1 rails and TopMetal1 vertical stripes, with Metal5 horizontal stripes over the SRAMs.
# The TopMetal1 stripes are the block's supply pins, where the chip's grid lands, so there is no
# ring.

# Supply connections
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# TopMetal1 stripes feed the Metal1 rails through via stacks at every crossing. Metal5 stripes
# parallel to the rails left the rows beside them without a via up, so Metal5 is used only over
# the SRAMs. The placed block draws about 75 mW before the clock tree, an estimated 20 mW/mm2
# with it. Sized for 70 mW/mm2 at 1.2 V, a 4 um stripe every 75.6 um fed only at the die edges
# drops 13 mV at mid-height, the rails between stripes 0.05 mV and a via stack 0.02 mV, so each
# rail stays near 1.1% against the 3% allowed.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The offset puts a stripe on the keep-out beside each SRAM column, where there are no rows and
# so no via stacks. At 13.6 um the via stacks stood in the busiest vertical routing beside both
# columns, which ran over the routing capacity there.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 9.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The stock grid does not reach the SRAMs, whose supply pins run upright on Metal4. Metal5
# stripes cross them at a 20 um pitch, so that every pin segment, the 47 um of VDD! at the
# pin edge included, is crossed by at least two stripes of its net.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

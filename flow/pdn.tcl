# Power grid

# Supply connections, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizing
#
# The block draws about 100 mA (120 mW at 1.2 V) over 6 mm2, or 17 mA/mm2,
# and 50 mA/mm2 is taken for the densest logic. A Metal1 rail (0.44 um,
# 0.31 ohm/um) then collects 0.19 uA/um. With TopMetal1 straps of each net
# 90 um apart, no rail point is more than 45 um from a via stack, for a drop of
# 0.19 uA/um x 0.31 ohm/um x 45^2 / 2 = 0.06 mV. A 3 um TopMetal1 strap
# (7 mohm/um) fed by the chip at least every 200 um carries at most 0.9 mA
# between feeds and adds 0.2 mV. Both stay far below the block's share of the
# 3% limit (12 mV of 36), which leaves the rest to the chip's grid. Over the
# SRAMs, 2 um Metal5 straps at a 30 um pitch give every macro six straps of
# each net, within the 2 mA/um current density of Metal5, and take 12 of the
# 71 Metal5 tracks in each 30 um, so east-west signals still cross the macros.

# Core grid: Metal1 rails and TopMetal1 straps, which are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 90.0 -offset 20.0 -spacing 42.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids: Metal5 straps across the Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
    -orient {R0 MX} -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0 -spacing 13.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ==============================================================================
# pdn.tcl  Power grid for the cells and the SRAMs
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Rails
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins

# Metal5 straps
# VSS and VDD alternate every six rows, each strap centred in a row and so
# midway between two rails (pdngen measures the offset to the centreline). A
# strap over a rail takes away the rail's stacked vias to TopMetal1, which leaves
# the rail floating and stops pdngen with PDN-0179. Joining rail and strap
# instead lays a via bar on Metal2 to Metal4 along the whole rail.
add_pdn_stripe -grid core -layer Metal5    -width 2.0  -spacing 20.68 -pitch 45.36 -offset 24.57

# TopMetal1 straps and block pins
# The offset keeps the straps from straddling the row ends beside the SRAMs,
# where a partial overlap with the rails gets no via.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -spacing 41.0  -pitch 90.0  -offset 25.0

# Vias
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supplies are upright Metal4 stripes. Metal5 straps cross them every
# 20 um, so that the short VDD! stripes beside the pins get at least one pair.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

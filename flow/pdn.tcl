# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS!$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Metal1 rails under the cells, TopMetal1 straps upright and TopMetal2 straps
# across, and a ring in the gap between core and pads that the core supply
# pads feed.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {4.0} \
  -core_offsets {6.0} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -pitch {7.56} -offset {0} -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {4.0} -pitch {60.48} -offset {15.12} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {4.0} -pitch {60.48} -offset {15.12} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The supply pins of an SRAM are upright Metal4 bars. On the north and south
# SRAMs they stay upright and are crossed by Metal5 straps, which join the
# TopMetal1 straps above. The east and west SRAMs are turned, so their bars lie
# across and run parallel to Metal5; they are reached from TopMetal1 straps
# upright over them, with via stacks down to Metal4.
define_pdn_grid -macro -name {sram_upright} -cells {RM_IHPSG13_.*} -orient {R0 R180 MX MY} \
  -halo {2.0 2.0} -voltage_domains {CORE} -grid_over_boundary
add_pdn_stripe -grid {sram_upright} -layer {Metal5} -width {2.0} -pitch {10.0} -offset {5.0}
add_pdn_connect -grid {sram_upright} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_upright} -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name {sram_turned} -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
  -halo {2.0 2.0} -voltage_domains {CORE} -grid_over_boundary
add_pdn_stripe -grid {sram_turned} -layer {TopMetal1} -width {4.0} -pitch {20.16} -offset {5.0}
add_pdn_connect -grid {sram_turned} -layers {Metal4 TopMetal1}
add_pdn_connect -grid {sram_turned} -layers {TopMetal1 TopMetal2}

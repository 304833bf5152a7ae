# Power grid

# Supply connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cell grid
# met4 runs upright and met5 across, so met5 crosses every macro's met4 ring sides.
# The met5 straps run to the die edge, where the chip grid meets them.
define_pdn_grid -name {core_grid} -voltage_domains {CORE} -pins {met5}
add_pdn_stripe -grid {core_grid} -layer {met1} -width {0.48} -pitch {5.44} -offset {0} -followpins
add_pdn_stripe -grid {core_grid} -layer {met4} -width {1.600} -pitch {27.140} -offset {13.570}
add_pdn_stripe -grid {core_grid} -layer {met5} -width {1.600} -pitch {27.200} -offset {13.600} -extend_to_boundary
add_pdn_connect -grid {core_grid} -layers {met1 met4}
add_pdn_connect -grid {core_grid} -layers {met4 met5}

# Macro grid
# The core met5 straps run on over the macros, and only unturned and mirrored macros are
# placed, so every met5 strap crosses the upright met4 sides of each supply ring.
define_pdn_grid -name {sram_grid} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default -grid_over_boundary
add_pdn_connect -grid {sram_grid} -layers {met4 met5}

# Slice grid

# Lay the Metal5 straps midway between rails: over a rail they block its via stacks to TopMetal1
set pitch      $::env(PDN_STRAP_PITCH)
set row_height 3.78
set width      1.0
if {abs($pitch / (2 * $row_height) - round($pitch / (2 * $row_height))) > 1e-6} {
  error "pdn: the strap pitch $pitch um is no multiple of two rows"
}
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $width -pitch $pitch -starts_with POWER \
  -offset [expr {10 * $row_height + $row_height / 2 - $width / 2}] -spacing [expr {2 * $row_height - $width}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch $pitch -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the memories' Metal4 supply pins with dense Metal5 straps
define_pdn_grid -name memories -macro -cells $::env(SRAM_MASTER) -grid_over_boundary -halo {1 1 1 1}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 9.0 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

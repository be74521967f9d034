# Top grid

# Rails and TopMetal1 straps in the top's own area, TopMetal2 straps across the die as its supply pins
set pitch $::env(PDN_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch $pitch -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch $pitch -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the slices' TopMetal1 supply pins from the TopMetal2 straps above them
define_pdn_grid -name slices -macro -cells $::env(SLICE_MASTER) -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# Cross the memories' Metal4 supply pins with dense Metal5 straps
define_pdn_grid -name memories -macro -cells $::env(SRAM_MASTER) -grid_over_boundary -halo {1 1 1 1}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 9.0 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# ============================================================================
# pdn.tcl    Core ring, straps and SRAM grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The core is fed only from the core supply pads on the north and south rows,
# so the wide TopMetal1 straps carry the current from the ring into the core.
# Metal5 is left to signals over logic. Straps there run beside the rails and
# block the rails' via stacks to TopMetal1 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE

# With -connect_to_pads, pdngen taps the ring into the core supply bus of every
# east and west pad, since it cannot pick pads. It makes no taps on the north
# and south rows, and pdn_pad_taps.tcl adds those at the core supply pads.
# The ring's north and south sides are TopMetal2 lines 10 um wide that run the
# core's width side by side, so the kit's rule TM2.bR applies to the gap
# between them: at least 5.0 um beside a TopMetal2 line wider than 5.0 um over
# a parallel run of more than 50 um. The same gap holds on the TopMetal1 sides.
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
  -widths 10.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -pitch 75.6  -offset 18.9 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0  -pitch 75.6  -offset 18.9 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4 over the whole macro height. Dense
# Metal5 straps cross them and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

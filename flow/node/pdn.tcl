# -----------------------------------------------------------------------------
# pdn.tcl : node power grid, M1/M2 rails and M5 straps
# -----------------------------------------------------------------------------

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard cell grid
# =============================================================================
# The M5 straps are the block's supply pins, which the top joins from M6
define_pdn_grid -name node -voltage_domains CORE -pins M5

add_pdn_stripe -grid node -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid node -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid node -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000

add_pdn_connect -grid node -layers {M1 M2}
add_pdn_connect -grid node -layers {M2 M5}

# =============================================================================
# SRAM grid
# =============================================================================
# The SRAM supply pins are M4 bars, crossed by the core's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

# -----------------------------------------------------------------------------
# power_grid.tcl : rails, M8 and M9 mesh, macro straps
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Signals stop at M7, so the mesh is M8 across and M9 up, with the block's
# pins on M9. The M8 pitch puts both supplies over every sum macro. Sparse
# M5 straps carry the rails up, since a via stack from a rail to M9 does not
# fit a rail's width.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch \
  -spacing [expr {$mesh_m8_pitch / 2 - $mesh_m8_width}] -offset [expr {$mesh_m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -pitch $mesh_m9_pitch \
  -spacing [expr {$mesh_m9_pitch / 2 - $mesh_m9_width}] -offset [expr {$mesh_m9_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}

add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches keep the via arrays above M5 inside the deck's spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $via_rows_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# =============================================================================
# Macro straps
# =============================================================================

# Macro supply pins run across on M4. Upright M5 straps over each macro join
# them and rise to the M8 mesh.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0} \
  -orient {R0 MY MX R180}
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $via_rows_m5_m8

pdngen

# -----------------------------------------------------------------------------
# settings.tcl : settings of the false-detection ECO
# -----------------------------------------------------------------------------

# =============================================================================
# Start and cells
# =============================================================================

# Release 1.0's routed database before fill
set eco1_start         10_eco.odb
set eco1_prefix        eco1_
set eco1_flop_unit     u_apb_regs.
set eco1_tap_cell      BUFx2_ASAP7_75t_L

# =============================================================================
# Placement
# =============================================================================

# Start positions are averaged from the cells' neighbours over this many
# passes; a new flop is also pulled toward the centre of apb_regs' flops with
# this weight, so that the counter stays beside the register file.
set eco1_place_passes  40
set eco1_unit_weight   2.0
set eco1_max_displace  40

# =============================================================================
# Repair rounds
# =============================================================================

# Mode, corners and repairs of each round, on placement estimates before the
# detailed route and on extracted wires after it. The new paths have about
# 180 ps of setup slack, so setup is judged but not repaired: setup repair
# would resize 1.0 cells on the paths that the estimates misjudge.
set eco1_rounds {
  acquire slow design
  acquire fast hold
  shift fast hold
}

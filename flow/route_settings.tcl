# -----------------------------------------------------------------------------
# route_settings.tcl : settings of routing and finishing
# -----------------------------------------------------------------------------

# Clock nets that drive no register take the upper two routing layers
set trunk_min_layer    M6

# Share of each layer's tracks that global routing leaves to the detailed
# router, as the platform sets it
set route_adjustment   {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Detailed routing
set route_end_iteration 64

# Fill, after detailed routing: plain fillers only, since decap cells added
# after routing can break spacing to the wires
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ECO rounds on the routed database: mode, corners (slow+fast for both) and
# what is repaired (setup, hold or setup+hold)
set eco_rounds {
  acquire slow+fast setup+hold
}
set eco_hold_margin 5

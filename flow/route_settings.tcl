# -----------------------------------------------------------------------------
# route_settings.tcl : settings of routing and finishing
# -----------------------------------------------------------------------------

# Clock nets that drive no register take M4 to M7. Held to M6 and M7 (r05),
# they left Rect Only markers on M4 to M7 that the detailed router did not
# clear in nine iterations; their via stacks down to the cells' pins are the
# suspected cause (the edge pins on M4 and M5 the other). From M4 up the
# router can step between layers instead of stacking.
set trunk_min_layer    M4

# Share of each layer's tracks that global routing leaves to the detailed
# router. The platform leaves 0.25 on every layer; r05 then used M2 to 42% and
# M3 to 37% against 3% on M5, and most of the detailed router's 34,087 first
# markers were on M2 (pin access beside the wires). More is kept free on M2
# and M3 so that longer wires go up.
set route_adjustment   {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15}

# Margins in ps of the repair on global-route estimates (global_route.tcl
# says why). At FF, a hold margin of 15 ps found 6,369 endpoints under it on
# r09's global routes and had inserted 2,800 buffers (+1.2% area) before the
# worst came within 4 ps of it; 10 ps is the margin kept.
set grt_setup_margin   20
set grt_hold_margin    10

# Detailed routing
# Detailed routing stops after this many iterations, clean or not; the
# markers left are listed in the run's record (r05 ran nine in 3.5 hours).
set route_end_iteration 20

# Fill, after detailed routing: plain fillers only, since decap cells added
# after routing can break spacing to the wires
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

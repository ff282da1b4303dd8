# -----------------------------------------------------------------------------
# eco_settings.tcl : rounds of the ECO stage on the routed database
# -----------------------------------------------------------------------------

# Each round: mode, corners and what is repaired (setup, hold or setup+hold).
# One corner a round, as in the repair rounds after the tree: with both
# corners in one session a divided or forwarded clock takes the slow corner's
# latency up to its source at the fast corner too, and hold repair then pads
# paths that a one-corner session (and sign-off) finds clean. A round without
# a miss changes nothing and costs only its extraction.
set eco_rounds {
  acquire slow setup+hold
  acquire fast hold
}

# Hold margin of the ECO's hold repair, in ps
set eco_hold_margin 5

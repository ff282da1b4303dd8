# -----------------------------------------------------------------------------
# eco_settings.tcl : rounds of the ECO stage on the routed database
# -----------------------------------------------------------------------------

# Each round: mode, corners and what is repaired (setup, hold, design: slew
# and capacitance, joined by +). One corner a round, as in the repair rounds
# after the tree: with both corners in one session a divided or forwarded
# clock takes the slow corner's latency up to its source at the fast corner
# too, and hold repair then pads paths that a one-corner session (and
# sign-off) finds clean. A round without a miss changes nothing and costs
# only its extraction. Slew and capacitance are judged at SS, where they are
# worst (r11: 74 slew misses at SS, 41 at TT, 17 at FF). Shift hold at FF
# has a round of its own: r11's sign-off read -4.4 ps to scan_out[7] there.
# The second round extracts the first round's wires again and repairs setup
# at SS once more: r15's first round read +23.3 ps of setup on extraction,
# inserted 21 slew buffers, and sign-off then read -5.1 ps in acquire at SS
# on 2 endpoints that no later round timed at SS.
set eco_rounds {
  acquire slow setup+hold+design
  acquire slow setup
  acquire fast hold
  shift fast hold
}

# Setup margin of the ECO's setup repair, in ps: a repair judges its new
# wires on estimates, and sign-off extracts them
set eco_setup_margin 5

# Hold margin of the ECO's hold repair, in ps
set eco_hold_margin 5

# Non-default rules whose nets, where the rule is wider than a layer's
# default, are moved to a rule of the same name with _spacing appended
# (double spacing, default width) and routed again
set eco_spacing_only_rules {clock_trunk}

# Sessions of the rule step: each one that stops at DRT-1231 (a pin without
# access point on a routed net) routes that net again in the next
set eco_access_retries 4

# A lockup latch on a clock net whose driver stands farther than this (um)
# moves to the net of its tree with the nearest driver (flow/eco.tcl says
# why). r06's scan_lockup_7_1, 122 um from its driver, had 98.4 ps of clock
# slew at TT; its scan_lockup_7_3, 91.3 um away, met the limit. At 50 um, r11's
# rule step moved scan_lockup_7_3 (83.8 um, on the leaf net where the tree
# stage had kept it) and so paid for a detailed route of the whole block.
set lockup_relink_um 100

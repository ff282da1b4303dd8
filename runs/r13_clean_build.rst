==========================================
r13: Clean Build of Commit afb4a59
==========================================

``make global-route THREADS=6`` on a fresh clone of commit afb4a59 in a build folder of its own,
beside r11's sign-off run (six threads, so that the two did not take more than the machine's
cores). The commit differs from r11's flow in two stages: the tree lifts lockup latches up to two
levels of their tree's buffers (commit 4b5d41c, tried in r12), and global routing has a third
session, ``flow/grt_setup.tcl``, that repairs setup at SS after the FF hold session with every
hold buffer held. RTL of commit 4e0b768. The run stopped, as asked, after global routing; its
detailed routing and later stages are for a later session (``make signoff THREADS=8`` in its
build goes on from there).

1. Tree
=======

The tree stage's own line::

    Lockup latches, levels lifted: scan_lockup_7_0 2, scan_lockup_7_1 2, scan_lockup_7_2 1,
    scan_lockup_7_3 0; stopped where the next driver stood too far or was a port:
    scan_lockup_7_2 (a port ahead), scan_lockup_7_3 (62.2 um)

The repair rounds after the tree end as r11's did: setup 0.0 ps and hold +20.2 ps at SS, hold
+9.1 ps at FF in acquire, +10.0 ps at FF and +28.4 ps at SS in shift. The clock report was not
run on this tree (r12 ran it on the same change: shift's ``clk_core`` 349.1 ps at SS, placement
estimate).

2. Global Route
===============

.. table:: Global route, acquire, slacks in ps on the global routes' estimate

   ===================================== ============ ============ ===========
   Session                               Setup        Hold         Corner
   ===================================== ============ ============ ===========
   routed                                -54.6        +15.4        SS
   setup (20 ps margin), hold (10 ps)    +0.8         +7.8         SS
   FF session, routed                    +177.9       -10.1        FF
   FF session, hold (10 ps margin)       +177.9       +10.0        FF
   SS session, routed                    -99.9        +27.1        SS
   SS session, setup, hold buffers held  +1.0         +26.0        SS
   FF, timed after the SS session        +178.2       +3.1         FF
   ===================================== ============ ============ ===========

The third session found 264 endpoints under its 20 ps margin and 5.0 ns of TNS left by the FF
session's hold buffers; it resized 577 cells (418 threshold-voltage swaps), inserted 102 buffers
and removed 6, none of them hold buffers. The last row comes from a separate FF session on the
written database (the flow does not run it): the worst hold is 3.1 ps at
``u_diff_prod.sum_im[2][13]/SI``, under the 10 ps margin but met. No overflow: 20.36% of the
resources that the layer adjustments leave are used.

3. Detailed Route and ECO
=========================

The same clone then took ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from global routing on,
in the working session after r13's global route (the session whose work did not land; its
commits came back with the next checkout, its build folder did not).

- Detailed routing: 28,064 violations after iteration 0, none at the end, in 1 h 59 min; 38.6 GB
  at its peak (r11: 27,708 after iteration 0, none after five iterations, 2 h 3 min, 38.9 GB).
- ECO rule step: no net needed the trunk rule's spacing-only twin.
- ECO round 1, acquire at SS on the extracted database: setup +23.0 ps, hold +20.9 ps, so no
  repair (r11: -72.8 ps setup, which cost a whole-block detailed route). The third global-route
  session (setup at SS with the hold buffers held) did what it was written for: +1.0 ps on the
  global routes' estimate became +23.0 ps extracted.
- ECO round 2, acquire at FF: hold -0.2 ps on the extracted database (+3.1 ps on the global
  routes' estimate); its repair changed 13 cells on 26 nets, and the ECO's detailed route of the
  whole block began. The machine was shut down during that route, so r13 has no final database,
  GDS or sign-off run, and its build folder is gone.

4. Open
=======

- r13 stopped in its ECO's detailed route; nothing after it ran.
- The FF hold that the third global-route session left (+3.1 ps estimated, -0.2 ps extracted)
  is what cost the ECO round. Commit b5f135b ends global routing with FF hold sessions in
  acquire and shift after the setup session.

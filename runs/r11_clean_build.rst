==========================================
r11: Clean Build of Commit 6368b6d
==========================================

``make signoff THREADS=8`` on a fresh clone in a build folder of its own. It was started on
commit 7b218b8 (global route with both corners in one session); when its repaired tree was
written, its make was stopped at the start of global routing, the clone took commit 6368b6d
(global route in one corner a session, ``flow/grt_hold.tcl``), and ``make signoff`` went on from
there. The two commits differ only in the global-route stage, so every stage key of this build
is that of a clean build of commit 6368b6d. RTL of commit 4e0b768.

1. Figures to Global Route
==========================

- Detailed placement: 110 input and 84 output buffers (``buffer_ports``), none on a clock port.
- Tree: trunk of 7 buffers to 16 taps; 3 lockup latches lifted one level, ``scan_lockup_7_3``
  kept on its leaf net (62.2 um to the driver ahead). Repair rounds after the tree and the clock
  report of the tree give r10's figures (section 2 of its record): ``clk_core`` in shift at SS
  355.8 ps against 350, at ``scan_lockup_7_0``'s falling edge.
- Global route: 137,616 cells and 5,834 taps at its end; no overflow; use of M2 49.7%, M3 43.4%,
  M4 21.8%, M5 8.0%, M6 8.7% and M7 0.1% of the resources that the layer adjustments leave.

.. table:: Global route, acquire, slacks in ps on the global routes' estimate

   ===================================== ============ ============ ===========
   Step                                  Setup        Hold         Corner
   ===================================== ============ ============ ===========
   routed                                -54.6        +15.4        SS
   setup (20 ps margin), hold (10 ps)    +0.8         +8.0         SS
   routed, FF session                    +178.0       -10.1        FF
   hold (10 ps margin)                   +178.0       +10.0        FF
   ===================================== ============ ============ ===========

The SS session's repair worked on 890 endpoints (149 buffers inserted, 34 removed, 1,625 cells
resized) and 2 hold buffers; after legalization and rerouting, setup stood at +0.8 ps, so the
legalization again took about 19 ps of the margin. The FF session inserted 992 hold buffers. The
global-route session took about 15 minutes and the FF session 3.

The project's checks on the placed database and its netlist (``6_placed``), run by their scripts
beside the routing: the scan shift passes through all eight chains (2,479 flops in seven, 2,476
in the last); the SLVT share is 0.7% (863 of 130,649 cells); the floorplan and scan check passes
(898 items; utilization 53.0% at floorplan and 59.7% placed).

2. Detailed Routing
===================

Started at 20:45 at eight threads, beside four-thread trials. Pin access took 12 min 51 s (r06:
16 min 26 s). The router ended with no violation after five iterations, in 2 h 3 min, at 38.9 GB
at its peak (r06: 33 markers left after 20 iterations, 4 h 41 min, 41.6 GB).

.. table:: Detailed routing, violations after each iteration

   ========= ============ ============ =============
   Iteration r11          r06          r11 elapsed
   ========= ============ ============ =============
   0         27,708       29,549       44 min 44 s
   1         2,204        2,698        55 min 13 s
   2         1,037        1,182        16 min 26 s
   3         3            173          6 min 30 s
   4         0            106          7 s
   ========= ============ ============ =============

3. ECO Stage
============

Its first start, on commit 6368b6d, moved lockup latch ``scan_lockup_7_3`` in the rule step (83.8
um from its leaf driver, over the 50 um then set) and began a detailed route of the whole block;
it was stopped after three minutes. With the relink bound at 100 um (commit 70f0f1c, which also
keeps main's tree stage at 6368b6d's, so that every stage key through routing is unchanged), the
clone took main and ``make signoff`` went on from the ECO stage: the rule step found nothing to
change. The first timing round's extraction (acquire, SS) read -72.8 ps of setup on 80
endpoints and +20.9 ps of hold on the routed database, against +0.8 ps and +8.0 ps at global
route; the cause is not traced yet (the FF session's 992 hold buffers, which no SS session timed
after them, are one suspect). Its repair resized 21 cells (16 threshold-voltage swaps, 5 up) to
+24.1 ps in its own view, 17 cells changed and 36 nets to be routed again; the run was stopped in
that round's detailed route, at the end of the working session.

3. Open
=======

- The ECO's timing rounds, fill, the final database, the GDS, the whole sign-off run and the
  project's checks on the final database: ``make signoff THREADS=8`` in this build takes the run
  on from its ECO stage.
- The setup lost between global route (+0.8 ps) and the extracted routed database (-72.8 ps).

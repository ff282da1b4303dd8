==========================================
r09: Clean Build of Commit 7fe4c4d
==========================================

``make signoff THREADS=8`` on a fresh clone of commit 7fe4c4d (RTL of commit 4e0b768), in a build
folder of its own, with every fix of r08 in it: scan-enable repair, port buffers with every clock
port left out, and the grid's via arrays from M5 to M8 held to six rows. It ran from synthesis
through global routing and into detailed routing, where it was stopped (section 3).

1. Figures
==========

- Synthesis: 16,526 um2 of cells (the SRAMs aside).
- Detailed placement: 110 input and 84 output buffers (``buffer_ports``), none on a clock port.
- Tree: trunk of 7 buffers to 16 taps; 4 lockup latches lifted one level up their tree.
- Global route: 136,558 cells and 5,834 taps; no overflow; use of M2 49.7%, M3 43.5%, M4 21.9%,
  M5 8.0% and M6 8.7% of the resources that the layer adjustments leave.

.. table:: Repair rounds after the tree and at global route, acquire unless named, slacks in ps

   =============================== ============ ============ ==============
   Step                            Setup        Hold         Parasitics
   =============================== ============ ============ ==============
   1 acquire, SS, setup            0.0          -29.1        placement
   2 acquire, FF, hold             +179.2       +9.1         placement
   3 shift, FF, hold               +648.3       +10.0        placement
   4 shift, SS, hold               +319.8       +28.4        placement
   5 acquire, SS, setup and hold   0.0          +20.2        placement
   global route, before repair     -54.6        +17.2        global routes
   global route, after repair      -21.4        +6.6         global routes
   =============================== ============ ============ ==============

The repair at global route reached +0.037 ps in its own view (501 endpoints, 63 buffers, 799
cells resized); the legalization and rerouting after it took the estimate to -21.4 ps, TNS
-0.354 ns. r06 had gone from -22.0 ps at global route to -20.2 ps at sign-off. A session at FF
alone on this database read -10.0 ps of hold with the global routes' estimate and -32.6 ps with
the placement estimate: the global route's repair ran at SS only.

2. What Followed from It
========================

- Setup at global route is now repaired to a margin of 20 ps, and hold to 10 ps at SS in the
  same session and at FF in a session of its own (commit 6368b6d, ``flow/grt_hold.tcl``). A first
  try that loaded both corners in one session read -98.8 ps of hold at global route, where FF
  alone reads -10.0: the divided clock's fast-corner latency took the slow corner's delay, as the
  flow's other two-corner sessions note. At FF, a margin of 15 ps found 6,369 endpoints under it on
  this database and had inserted 2,800 buffers (+1.2% area) before the worst came within 4 ps of
  it; the try was stopped there and 10 ps kept.

3. Detailed Routing Stopped
===========================

This run was started with ``MALLOC_ARENA_MAX=2`` in its environment, to see whether the detailed
router's 36 GB (r06) came from per-thread allocation arenas. It made the router slower: after 43
minutes its pin access had reached 40,000 of about 83,000 instance groups at 450 to 520% CPU,
where r06's whole pin access took 16 minutes at eight threads and r11's, without the variable,
12 min 51 s. The run was stopped there; the flow sets no such variable.

4. Open
=======

- Detailed routing of a clean build with the fixes since (r11).

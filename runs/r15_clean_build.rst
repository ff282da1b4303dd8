==========================================
r15: Clean Build of Commit 56739d7
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone, with an empty build folder, in
one working session: synthesis at 11:22, the GDS at 14:37, the whole sign-off run done at about
15:25. RTL of commit 4e0b768. The clone started at commit b5f135b; commit 56739d7 (the ECO's
slew count with scan_en free) was pulled in during detailed routing, before the ECO ran, so every
stage ran the content of commit 56739d7. The project's own checks ran beside the sign-off run on
the final database (``make -k -j4`` of the check targets, two threads each).

1. Tree and Repair
==================

The tree stage's lines: ``Clock port clk_fast: buffer clk_fast_port_buf takes its 3 loads`` and a
buffer of its own for each of the 12 SRAM clock pins, 3.3 to 17.0 um from the nearest leaf
buffer. First repair round: ``Slew and capacitance before repair: 110 and 3 pins over``, ``after
repair: 0 and 0``. The rounds end at setup 0.0 ps (SS), hold +9.0 ps at FF in acquire (3,569 hold
buffers), +10.0 ps at FF in shift, +20.2 ps at SS. Clock report on the tree (placement estimate,
SS): clk_core latest leaf 358.6 ps in acquire, 380.7 in track (against 420), 343.2 in shift
(against 350), skew 48.4 ps.

2. Global Route
===============

Every SUMMARY line equals trial r14's up to its setup session (-54.6 to -6.3 ps at SS; FF hold
-16.5 to +10.0 in acquire, 1,020 hold buffers; -32.1 to +10.0 in shift; setup session -106.1 to
+4.7 ps). The two new FF sessions: acquire +3.4 to +10.0 ps (4 hold buffers), shift +10.0
(nothing to do). Separate sessions on the written database: setup +4.7 ps acquire, +270.6 track,
+297.2 shift at SS; hold +10.0 ps at FF in acquire and shift; no slew or capacitance miss. No
overflow: 20.36% used (M2 49.84%, M3 43.58%).

3. Detailed Route and ECO
=========================

Detailed routing: 27,723, 2,145, 788, 5, 1, 0 violations, 50 min 23 s, 38.8 GB at its peak (r11
on another machine: 2 h 3 min). ECO round 1 (acquire SS, extracted): ``worst slack max 23.3 |
worst slack min 24.7`` and ``8 pins over the slew limit, 0 over the capacitance limit`` (counted
with scan_en free). repair_design found 17 slew violations, resized 3 cells and inserted 21
buffers in 17 nets (24 cells, 47 nets routed again); the ECO's detailed route stopped once at
DRT-1231 on ``u_diff_prod.im_im_lo[3][1]/SI`` and ran again with that net (36 min 44 s, 41.5 GB
peak). Round 2 (acquire FF): hold +3.9 ps, nothing to repair; round 3 (shift FF): hold +3.9 ps,
nothing to repair.

4. Sign-off
===========

::

    SIGNOFF FAIL icefall_sync (not signed off): 20 passed; failed: routing, lvs, parasitics,
    slack, clocks, electrical, record; open: drc; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

.. table:: Sign-off slack, ps (extracted, propagated clocks)

   ======= ========== ========= ========== ========= ========== =========
   Mode    Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ======= ========== ========= ========== ========= ========== =========
   acquire -5.1       +24.0     +148.1     +14.3     +203.2     +3.9
   track   +286.8     +24.0     +338.8     +14.3     +368.6     +3.9
   shift   +326.4     +24.0     +537.4     +14.3     +657.0     +3.9
   ======= ========== ========= ========== ========= ========== =========

What failed:

- ``routing``, ``lvs`` and ``parasitics``: one open net, ``scan_clk (port scan_clk on M5 at
  4.992 0.120 um does not reach u_clock_ctrl.u_scan_gate.u_and/A)``. Not traced in this session.
- ``slack``: ``setup/acquire/SS -0.005148 ns``, ``u_lane0.sum_index[5]/QN to
  u_preamble_det.select_q[4]/D; 2 of 40377 endpoints miss, by 0.008899 ns in all``. Not traced.
- ``electrical``: ``port_buffers``: ``scan_clk`` only (clk_fast now passes).
- ``drc`` (open): the 8 M4.S.2 markers at the SRAM abstracts' pin gaps, tried again with 1.6d.
- The rest of ``slack``, ``clocks``, ``electrical`` and ``record`` failed only on pending rows
  with nothing under them: shift output hold at FF, clock-pin slew (now 30.4 ps), slew and
  capacitance, and the record (runs/signoff.csv is now this run's). Those rows are removed.

Figures: 137,974 placed cells, utilization 62.8%, wire 651,114 um, 1,291,343 vias, power 91.2 mW
on the workload, IR drop 1.60% (11.2 mV), coverage 99.5% of lines and 99.1% of branches, mutants
90% and 95% in control, gatesim 24 of 24.

5. Project Checks
=================

On the final database and netlist: ``FLOORPLAN CHECK PASS: 898 checks``; clock report (extracted)
clk_core latest leaf 365.6 ps in acquire, 388.7 in track, 347.3 in shift at SS, skew 64.1 ps at
SS and 60.7 at FF, every clock ``ok``; ``SLVT share 3.2%``; four-state reset ``36 passed, 0
failed``; scan shift ``8 passed, 0 failed``; ``PASS sram_pin_gaps`` and its bad input. No layout
picture was made of r15 in this session; runs/layout.png is still r11's.

==========================================
r07: Scan Clock Pin Beside the Clock Control
==========================================

A clean build of the committed flow (commit ecd01fe; the RTL of commit 4e0b768) in
``build/flow_r07`` with four threads, from synthesis through the tree and its five repair rounds,
to see the effect of the new ``scan_clk`` pin on shift's insertion delay. Global routing had
started and was stopped during its repair, so that the ECO route of r06, which needs about 38 GB,
could not run short of memory; the run has no routed database.

1. Changes Since r06
====================

- ``scan_clk`` is placed at x = 4.99 um on the south edge, on an M5 track, beside the clock
  control at the southwest corner (it stood at x = 71.3 um in r06).
- Global routing gives the trunk nets a rule of double spacing only (r06: double width and
  spacing). No stage of this run reached detailed routing, so the rule's effect on the router is
  not measured here.

2. Figures
==========

Synthesis took 4 minutes and the flow reached the repaired tree 48 minutes after it started
(four threads). 128,288 cells were placed (r06: 128,331); the tree and its repair rounds took the
design to 134,242 cells; round 2 (hold at FF) added 3,714 of them.

.. table:: Repair rounds after the tree (``reports/repair.rpt``), slacks in ps

   ====== ========================= ============ ============
   Round  Mode, corner, repair      Setup        Hold
   ====== ========================= ============ ============
   1      acquire, SS, setup        0.0          -56.9
   2      acquire, FF, hold         +181.3       +8.8
   3      shift, FF, hold           +648.3       +10.0
   4      shift, SS, hold           +319.8       +26.5
   5      acquire, SS, setup, hold  0.0          +20.2
   ====== ========================= ============ ============

Global routing reported -55.5 ps of setup at SS on its estimate before its repair (TNS -8.29 ns;
r06 -84.4 ps) and had begun its extra iterations against overflow when it was stopped.

The clock report on the repaired tree (``make clock-report BUILD=build/flow_r07``, placement
estimate, one corner per session):

.. table:: Core clock, mean / maximum / skew in ps

   ========== ============================ ============================ ==========================
   Mode       SS                           FF                           Result
   ========== ============================ ============================ ==========================
   acquire    307.9 / 352.3 / 54.2         208.9 / 240.2 / 39.0         pass (420, 80)
   track      329.9 / 376.3 / 54.2         221.9 / 254.2 / 39.0         pass (420, 80)
   shift      309.0 / 355.0 / 54.2         209.9 / 241.8 / 39.0         misses 350 at SS by 5.0
   ========== ============================ ============================ ==========================

Every other clock passes in every mode (``scan_clk``'s own 16 leaves: 125.9 ps at SS). The new pin
took shift's core maximum from 391.3 ps (r06) to 355.0 ps, 5.0 ps over its 350 ps target; skew
fell from 77.3 to 54.2 ps at SS.

3. Diagnosis
============

A hold report in shift at SS on the repaired tree (capture clock of ``u_preamble_det.peak_metric[23]``,
late arrivals) shows where shift's core clock spends its time: the pin 8.2 ps, the scan gate
(``u_clock_ctrl.u_scan_gate``, AND2x4) 17.9 ps, the final OR (OR3x4) 27.7 ps, four trunk buffers
162 ps, the unit clock gate 36.0 ps and three tree levels 89 ps. The scan gate's output slew is
40.6 ps on the late path and 9.6 ps on the early one, on a 1.3 fF load; the OR then takes 27.7 ps
against 18.5. That gate and the trunk are where the last 5 ps are to be found; not changed yet.

4. Open
=======

- Shift's core insertion delay, 355.0 ps against 350 at SS.
- Global and detailed routing of the committed flow (the trunk's spacing-only rule).

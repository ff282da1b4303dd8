==========================================
r06: Routed Pass and First Sign-off
==========================================

The second pass from synthesis through detailed routing ran in ``build/flow_next`` with eight
threads, on the RTL of commit 4e0b768 (the RTL freeze). Synthesis, placement and their CI checks
ran on the flow of commit a7ec54d; the tree, its repair rounds and both routing stages ran with the
routing settings of commit e89b5f0 (the comment of ``flow/route_settings.tcl`` was reworded in the
next commit, and the ECO rounds moved to ``flow/eco_settings.tcl`` later; neither is read by global
or detailed routing, so the stage keys were renewed by hand for this build rather than routing
again).

1. Changes Since r05
====================

- Synthesis maps unpacked arrays word by word (``memory -nowiden -nordff`` ahead of ``synth``), and
  the stitch gates each ``scan_out`` with ``scan_mode`` (both after r05; see the r05 record).
- Clock nets that drive no register are routed on M4 to M7, no longer held to M6 and M7.
- Global routing keeps more of M2 (0.5) and M3 (0.4) free for the detailed router, against 0.25 on
  every layer before; 0.25 on M4 and 0.15 from M5 up.
- Detailed routing stops after 20 iterations and writes its markers after each one
  (``-drc_report_iter_step 1``).

2. Figures
==========

Slacks in ps from each stage's own session, in acquire unless stated:

.. table:: Stage by stage

   ====================== ===================================== ========== ========== ==========
   Stage                  Parasitics, corner                    Setup      TNS (ns)   Hold
   ====================== ===================================== ========== ========== ==========
   round 1, setup         placement estimate, SS                +0.1       0          -61.1
   round 2, hold          placement estimate, FF                +178.4     0          +8.9
   round 3, shift hold    placement estimate, FF (shift)        +615.4     0          +10.0
   round 4, shift hold    placement estimate, SS (shift)        +272.1     0          +22.8
   round 5                placement estimate, SS                +0.1       0          +14.7
   global route           routed estimate, SS                   -84.4      -8.25      +1.6
   global route repaired  routed estimate, SS                   -22.0      -0.26      +1.8
   ====================== ===================================== ========== ========== ==========

Round 2 inserted 3,758 hold buffers and round 3 thirteen. Global routing had no overflow on any
layer (20.3% of the resources used; M2 49.2%, M3 43.6%, M4 22.5%, M5 7.5%, M6 7.9%, M7 0.1%);
r05 had M2 at 41.9% and M5 at 3.1% of larger capacities. Its repair took the failing endpoints from
508 to 74, in ``u_preamble_det`` squares, ``u_chan_est`` products, ``u_derotator`` and the
``u_chip_buffer`` chip replicas::

   u_preamble_det.g_square[1].square_cross[10]/D (SDFHx1_ASAP7_75t_L) 1269.7 1291.6  -22.0 (VIOLATED)
   u_chip_buffer.rep_chips[37]/D (SDFHx1_ASAP7_75t_L) 1255.6 1272.8  -17.3 (VIOLATED)
   u_chan_est.g_bank[2].s1_sin[1]/D (SDFHx1_ASAP7_75t_L) 1216.5 1231.1  -14.6 (VIOLATED)

The clock report on the repaired tree database (placement estimate, one corner per session):

.. table:: Core clock, mean / maximum / skew in ps

   ========== ============================ ============================ ==========================
   Mode       SS                           FF                           Result
   ========== ============================ ============================ ==========================
   acquire    308.2 / 352.0 / 77.3         209.0 / 238.9 / 52.4         pass (420, 80)
   track      330.3 / 376.0 / 77.3         221.9 / 253.0 / 52.4         pass (420, 80)
   shift      340.8 / 391.3 / 83.3         229.2 / 263.6 / 55.9         misses 350 at SS
   ========== ============================ ============================ ==========================

Every other clock passes in every mode. The report now judges skew in acquire and track only, the
rate modes that the specification bounds; shift's 83.3 ps is printed without a target. In shift
the core leaves are clocked from ``scan_clk``, whose pin stands at x = 71.3 um on the south edge,
about 62 um east of the clock control at the southwest corner (``clk_fast`` is at x = 3.1 um);
that wire is the likely share of the miss. Placing ``scan_clk`` beside ``clk_fast`` is for the next
floorplan.

3. Logic Checks on the Tree Database
====================================

``signoff run --only rtl,equiv,structure,crossings -D build=build/flow_next -D final=7_cts`` (two
jobs): ``structure`` (7 of 7), ``crossings`` (12 of 12) and ``equiv`` (6 of 6) pass. ``rtl`` passes
every item: ports, 77 of 77 outputs, 20,138 of 20,151 registers' next states proved, clocks and
resets of all 20,048 registers, 688 macro inputs, and no difference in 64 random runs of 20,000
cycles; the 13 registers not proved (``u_power_sum.group_power``) rest on those random cycles. It
failed only on its pending row, which is now removed.

4. Detailed Routing
===================

Detailed routing (``flow/detail_route.tcl``, eight threads) took about 17 minutes of pin access and
preparation, then:

.. table:: Router violations by iteration

   ========= ============ ============= ==========================================================
   Iteration Violations   Elapsed       Main kinds
   ========= ============ ============= ==========================================================
   0         29,549       1 h 12 min    eolKeepOut and Recheck on M2 and M3, Short on M2
   1         2,698        1 h 19 min    eolKeepOut and Recheck on M2, Rect Only on M4 and M5
   2         1,182        16 min        eolKeepOut and Recheck on M2, Rect Only on M4 (72)
   3         173          9 min         Rect Only on M4 and M5
   4         106          4 min         Rect Only
   5         99           1 min         Rect Only on M4 (42) and M5 (48)
   6, 7      46, 46       5 min each    Rect Only on M4 (21) and M5 (18), M2 and M3 (3 each)
   8         33           17 min        Rect Only
   9, 10     30, 30       5 min each    Rect Only, all on the trunk nets
   11 to 15  27 each      4 to 12 min   Rect Only, all on the trunk nets
   16, 17    52, 39       2, 4 min      Rect Only, all on the trunk nets
   18, 19    33, 33       4, 5 min      Rect Only on five of the trunk nets
   ========= ============ ============= ==========================================================

Memory peaked at 41.6 GB in iteration 6. The router stopped at its limit of 20 iterations
with 33 markers, all Rect Only on the trunk nets, after 4 hours 41 minutes in all.

Against r05, Rect Only is gone from M6 and M7 and the first iteration has 13% fewer markers. The
marker file after iteration 1 names the source of every Rect Only marker: all 157 lie on the seven
trunk nets ``clk_core_trunk_1`` to ``_7``, the only nets on the ``clock_trunk`` rule of twice the
width and spacing. Where such a wire meets a via of the default width the merged shape need not be
a rectangle (on M2 and M3 twice the minimum width is not even a width of the layer's width table);
that is the likely mechanism, not traced shape by shape. The router cleared most of them, from 157
to 30 by iteration 10, and none elsewhere. The fix is a rule of double spacing only, for the next
run.

The routed database, ``9_route.odb``, stays in ``build/flow_next``.

5. ECO Rule Step
================

The ECO stage's first step (``flow/eco.tcl``, step ``rules``, commit ecd01fe) ran on the routed
database by hand, since the build's stage keys predate the committed flow. It moved the seven
trunk nets to a rule of double spacing alone, destroyed their wires and ran the detailed router
on the whole database.

The first session stopped 27 minutes in, at 20% of the router's first iteration::

   [ERROR DRT-1231] Pin u_adc_fifo.store\[7\]\[48\]/SE does not have access point

on ``scan_enable_38``, a net that the step had not touched. The router computes pin access afresh
(14 minutes here), and a worker that meets a routed net whose pin has no access point inside its
box stops. The step now routes such a net again too and starts a new session, up to four times
(commit d503540). The second session, with ``scan_enable_38``'s wire destroyed as well, ran to the
end: pin access 14 min 24 s, then

.. table:: Router violations of the rule step by iteration

   ========= ============ =============
   Iteration Violations   Elapsed
   ========= ============ =============
   0         658          47 min
   1         381          52 min
   2         344          8 min
   3         4            5 min
   4, 5      2, 2          0.5 min
   6         0            1.5 min
   ========= ============ =============

2 h 10 min in all, 40.1 GB at most, with no marker left (``10_eco_0.odb``). Iterations 0 and 1
visit the whole die even for a few nets, which is where the time goes.

6. Final Database and GDS
=========================

The ECO's timing rounds were not run: each costs a detailed route of the same length. The finish
stage took ``10_eco_0.odb`` (``FINISH_IN=10_eco_0.odb``): fill, the final database, DEF, netlist and
extracted parasitics in 3 minutes, and the GDS in 30 seconds (208 cell kinds; the three SRAM kinds
as their LEF pins). The layout picture in this folder is of this final database.

7. Whole Sign-off Run
=====================

``signoff run signoff/icefall_sync.toml -D build=build/flow_next -j 8 --record`` on the final
database and GDS, in ``acquire``, ``track`` and ``shift`` at SS, TT and FF: 1 h 21 min, 16.3 GB at
most. Verdict SIGNOFF FAIL; 16 checks passed. Apart from pending rows whose checks now pass (since
removed), the misses are:

- ``slack``: shift setup -1.397 ns at SS, 465 endpoints, all from ``scan_en`` to SE pins of scan
  flops and unit clock gates; acquire setup -20.2 ps at SS on two ``u_chip_buffer.rep_chips``
  endpoints (TNS -0.035 ns; -22.0 ps on the global router's estimate); hold -19.4 ps at FF on 29
  endpoints, scan-in pins (``u_derotator.sin_im[10]`` to ``u_chip_buffer.rep_chips[25]/SI``), and
  -15.4 ps at SS from ``scan_in[7]``.
- ``electrical``: 20,042 pins over the 320 ps slew limit, up to 13.8 ns at the SE pins; in shift
  ``scan_enable_buffer_7`` drives 1,220 fF against 184.3; one gate 47.1 fF against 46.1 in the rate
  modes; 42 data ports meet logic with no buffer between.
- ``clocks``: ``scan_lockup_7_1/CLK`` has 98.4 ps of slew at TT against 60, one of 19,847 clock
  pins.
- ``drc`` (85 of 425 windows): 251 markers of M6.W.2 (M6 at most 640 nm wide across its
  direction) on a 4.32 um grid, and 8 of M4.S.2 near (167.2, 42).

It passed ``routing`` (no open or short among 134,026 signal nets and no rule violation, with nets
of a non-default rule held to the LEF's spacing), ``antenna`` (the kit has no antenna rules), ``placement``,
``macros``, ``grid``, ``lvs`` (the kit has no LVS deck: metal and vias traced to the cells' pins),
``parasitics``, ``corners``, ``power`` (91.0 mW at TT in acquire on the workload run, 46.2 of it
the SRAMs' assumed power), ``ir`` (static: 1.11% on VDD, 1.56% on VSS, fed over the M9 pins), ``gatesim`` (24 of 24 runs on the synthesized
and the final netlist, the rate switch among them), ``rtl`` (13 of 61,012 compare points on random
cycles alone), ``equiv``, ``structure``, ``crossings``, ``constrained``, ``exceptions``, ``sdc``,
``bench``, ``coverage`` (99.5% of lines, 99.1% of branches), ``mutants`` (90% and 95%), ``size``
(122,478 synthesized cells) and ``goals`` (die 41,403 um2). The run wrote ``runs/signoff.csv``.

8. Diagnosis
============

- The scan-enable nets: the flow's electrical repair reads the acquire constraints, in which
  ``scan_en`` and ``scan_mode`` are held at 0, and the timer gives a constant net no slew. The
  46 tile buffers of the stitch kept up to 954 loads each, and the shift repair rounds repair hold
  only. Electrical repair now lifts that case analysis (commit 9bf9fbe). From r07's stitched
  database (``build/flow_r08``), ``scan_en`` then drives a buffer tree, and the placed database has
  no slew or capacitance violator in shift at SS (r07's: 3.3 ns at the scan flops).
- The unbuffered ports: detailed placement now runs ``buffer_ports`` on inputs and outputs ahead of
  electrical repair; tried in ``build/flow_r08``.
- M6.W.2: at every crossing of an M5 strap (0.12 um) with the 1.2 um M8 mesh, the via stack's M6
  pad spans the whole crossing, 1.146 um along the strap. The M5 to M8 via arrays are now held to
  six rows (``via_rows_m5_m8``), which gives 0.444 um pads (measured on a floorplan database).
- Hold and the two acquire setup endpoints are for the ECO's timing rounds; the lockup latch's
  clock slew and the M4 spacing markers are not traced yet.

9. Project Checks on the Final Database
=======================================

By hand, with the Makefile's commands of ``check-final-*`` (the build's stage keys predate the
committed flow): the floorplan and scan check passes (898 checks; utilization 53.0% at floorplan,
61.2% final; chains of 2,479 and 2,476 cells); the SLVT share is 2.7% (3,662 of 134,319 cells);
the four-state reset simulation passes on the final netlist; the scan shift passes through all
eight chains of the final netlist. The clock report with extracted parasitics:

.. table:: Core clock on the routed tree, mean / maximum / skew in ps

   ========== ============================ ============================ ==========================
   Mode       SS                           FF                           Result
   ========== ============================ ============================ ==========================
   acquire    300.1 / 349.3 / 88.7         210.6 / 257.8 / 74.0         skew misses 80 at SS
   track      321.5 / 372.6 / 88.7         223.3 / 271.5 / 74.0         skew misses 80 at SS
   shift      334.5 / 387.2 / 92.8         230.9 / 278.8 / 74.0         misses 350 at SS
   ========== ============================ ============================ ==========================

Every other clock passes. Against the tree's placement estimate (77.3 ps), routing added 11.4 ps
of skew at SS.

10. Placed Database and CI
==========================

The floorplan and scan check (898 checks) and the SLVT share (0.7%, 871 of 128,331 cells) pass on
the placed database of this run; the four-state reset simulation passes 36 of 36 on its stitched
netlist and the scan shift passes through all eight chains there (both run on this build before
its tree); section 9 gives both on the final netlist.

The two halves of the new ``make ci`` ran on a fresh clone of commit 44bc40d with an empty home
folder, beside the detailed route: the RTL half (model tests, ``lock,design,bench,mutants``,
``coverage``, four threads) in 11 min 23 s and the layout half (flow to the stitched database,
``ci-flow``, the floorplan and scan check with its bad case, ``signoff --early`` on the stitched
database, the four-state reset and the SLVT share, four threads) in 28 min 50 s. The early
sign-off run took 12 minutes of that. The floorplan check on the stitched database leaves out its
row-halo item: 11 macros had cells of the global placement inside their keep-outs, which the
legalizer clears; the item is judged on the placed and final databases (898 checks pass on the
placed database of this run).

11. Open
========

- Shift setup and the slew and capacitance of the scan-enable nets, and the unbuffered ports:
  fixes committed and tried on a placed database; a whole run with them is next.
- Acquire setup (-20.2 ps, 2 endpoints) and hold (-19.4 ps at FF, 29 endpoints): the ECO's timing
  rounds, not run here.
- M6.W.2 (fix committed, tried on a floorplan), M4.S.2 and the lockup latch's clock slew.
- Core clock skew on the routed tree (88.7 ps at SS against 80) and shift's insertion delay
  (387.2 ps here; 355.0 ps on r07's tree with the moved pin).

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
clone took main and ``make signoff THREADS=8`` went on from the ECO stage, first at the end of one
working session (stopped in the first round's detailed route) and then, in the next, from the ECO
stage again to the end (log lines quoted below are from that second start).

- Rule step: nothing to change (no net on a rule of double width, no latch over 100 um away).
- Round 1, acquire at SS, setup and hold: the extraction read ``worst slack max -72.8 | worst
  slack min 20.9`` on 80 endpoints (+0.8 ps and +8.0 ps at global route). The repair resized 21
  cells (5 up, 16 threshold-voltage swaps, one pin swap) to +24.1 ps in its own view; 17 cells
  changed and 36 nets lost their wires. Its first detailed route stopped after 1 h 19 min, at the
  start of the router's third iteration, with DRT-1231 on
  ``u_chan_est.g_bank[1].s2_im_sin_high[12]/SI`` and ``u_chan_est.g_bank[3].s3_im_low[0]/SI``;
  the session ran again with those two nets unrouted too, as the stage does. The second route:
  pin access 12 min 51 s, then 430, 328, 328, 1, 1 and 0 violations, 1 h 22 min 33 s in all,
  41.2 GB at its peak.
- Round 2, acquire at FF, hold: ``worst slack max 203.5 | worst slack min 0.8`` on the extracted
  database, so nothing was repaired.

Cause of the -72.8 ps (traced this session on the databases of this build): the FF session of
global routing (``flow/grt_hold.tcl``) sees the fast corner alone, so its 992 hold buffers were
never timed against setup at SS. Its output read -99.3 ps of setup at SS on the global routes'
estimate (TNS -5.0 ns), where the SS session had ended at +0.8 ps. One of them, ``hold12278``
(HB4xp67, 136.6 ps at SS), went in at ``u_chan_est.g_bank[3].s1_re[8]/QN`` ahead of its whole
fanout: the path to ``u_chan_est.g_bank[3].s2_re_cos_high[18]`` went from +37.0 ps to -89.9 ps
on the placement estimate of the databases before and after that session, and it is the worst
path of the extracted database (-72.8 ps). Commit afb4a59 adds a third global-route session,
``flow/grt_setup.tcl``, which repairs setup at SS again with every hold buffer held. Tried on this
build's global-route database: setup +1.1 ps and hold +26.0 ps at SS, hold +3.1 ps at FF (an FF
session afterwards), with 577 cells resized and 103 buffers inserted. Not yet through routing.

4. Finish, GDS and Sign-off
===========================

The finish stage placed 493,413 filler cells and wrote the final database, netlist, DEF and SPEF
in 4 minutes; the GDS took 1 minute (213 cell kinds, the 3 SRAM kinds as LEF pins). ``signoff run
signoff/icefall_sync.toml`` then ran whole in the three modes at SS, TT and FF (1 h 15 min at -j
8):

    SIGNOFF FAIL icefall_sync (not signed off): 23 passed; failed: drc, slack, record; open:
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable only because the clone's folder has no lock to compare beside it.

.. table:: Sign-off slack, ps (extracted, propagated clocks)

   ======= ========== ========= ========== ========= ========== =========
   Mode    Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ======= ========== ========= ========== ========= ========== =========
   acquire +24.2      +21.2     +148.1     +13.4     +203.5     +0.8
   track   +277.1     +21.2     +334.7     +13.4     +365.2     +0.8
   shift   +310.0     +21.2     +524.5     +13.4     +646.6     -4.4
   ======= ========== ========= ========== ========= ========== =========

What failed or stayed open:

- ``slack``: ``output_hold/shift/FF -0.004403 ns (at least 0), u_clock_ctrl.u_want_slow_slow.q/QN
  to scan_out[7]; 1 of 84 endpoints miss``. The other three failures are pending rows with
  nothing under them (r06's setup in shift and acquire and its hold), which now pass.
- ``drc``: ``rule/M4.S.2 8 of 'Min. horizontal spacing between M4 : 40nm'``, the 'tool:' row,
  tried again with signoff 1.6d (the same 8 markers as r06); M6.W.2 passes (r06: 251 markers),
  so its row goes.
- ``clocks`` (open): ``slew/*/TT 62.664 ps (at most 60), u_lane3.write_sum_im[22]/CLK; 1 of
  19847 pins over``; r06's lockup latch is no longer over.
- ``electrical`` (open): slew on 74 pins at SS, the clock gates' enables
  (``u_cg_acquire.u_icg_t5/ENA`` 0.6621 ns against 0.32) and test enables
  (``u_cg_front.u_icg_t5/SE`` 0.5878 ns at TT); capacitance at ``_221477_/Y`` 50.13 fF against
  46.08; ``port_buffers``: ``clk_fast, scan_clk`` (r06: 42 ports).
- ``record``: ``cell_area_um2 20200, recorded as 19756`` and ``setup_slack_ns 0.02422, recorded
  as -1.3965``: runs/signoff.csv still holds r06's figures.

Passed, among others: routing (no open, short or rule break; 0 router violations), lvs, ir
(1.49% drop, 10.4 mV), power (91.0 mW on the workload at TT, 46.2 mW of it the SRAMs' assumed
power), gatesim (24 of 24, the rate switch included, on the synthesized and the final netlist),
equiv, rtl, crossings, structure, constrained, exceptions, sdc, coverage (99.5% of lines, 99.1%
of branches), mutants (90% and 95% in control), corners, macros, grid, placement, size, design,
goals. Figures: 137,616 cells, 20,200 um2 of cells, utilization 62.7%, 650,245 um of wire, clock
skew 64.0 ps and latency 321.6 ps (the command's own figures).

5. The Project's Checks on the Final Database
=============================================

Run by ``make signoff`` after the command:

- Floorplan and scan check: ``FLOORPLAN CHECK PASS: 898 checks``; utilization 53.0% at floorplan
  and 62.3% final; chains of 2,479 flops (seven) and 2,476.
- Clock report with the final SPEF: every clock in every mode at SS and FF meets its target.
  At SS: ``clk_core`` max 346.9 ps in acquire and 371.7 ps in track (target 420), 347.8 ps in
  shift (target 350), skew 61.4 ps in acquire and track (target 80); at FF 246.5 and 260.9 ps,
  skew 47.6 ps. The latest ``clk_core`` leaf at SS is ``scan_lockup_7_0/CLK``.
- SLVT share: 3.0% (4,063 of 137,616 cells).
- Four-state reset simulation of the final netlist: 36 passed, 0 failed.
- Scan shift through every chain of the final netlist (Icarus): ``8 passed, 0 failed``; seven
  chains of 2,479 flops (inverted) and one of 2,476.
- SRAM pin-gap check, the stand-in for the drc item with a 'tool:' reason: ``320 such gaps in 12
  SRAMs; 8 M4.S.2 markers, 8 at those gaps, 0 elsewhere``, ``PASS sram_pin_gaps``; its bad input
  fails, as it should.

``make signoff`` ended with exit status 1, as it does when the sign-off command fails; every
project check ran.

6. Open
=======

- Shift-mode output hold at FF (-4.4 ps to ``scan_out[7]``), the clock-pin slew at
  ``u_lane3.write_sum_im[22]/CLK`` (62.7 ps), the electrical items, M4.S.2 (tool: row) and the
  record file: rows in signoff/pending.
- The setup taken by the FF session of global routing; the fix (commit afb4a59) has reached global
  routing in r13 only.

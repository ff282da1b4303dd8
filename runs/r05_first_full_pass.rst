==========================================
r05: First Pass Through Routing
==========================================

The first pass from the floorplan through the clock tree, timing repair, global routing and
detailed routing ran in build/flow with eight threads, on the RTL of commit 4e0b768 (the RTL
freeze) and the flow of commit 22d85d1. It started again from the floorplan because the corner
pins of r04 reached outside the die.

1. Changes Since r04
====================

- ``clk_fast`` and ``rst_n`` sat half outside the die: a pin's location is its centre. The global
  router warned (GRT-0036), and the floorplan check, which did not look, now fails on r04's
  database and passes on this one.
- The tree buffers and their output nets shared names, which the sign-off netlist reader refused
  (``clk_core_t0``). Buffers now take a ``_buf`` suffix, and the tree stage stops on any clash.
- Repair after the tree runs in five rounds of one mode at one corner (``flow/repair.tcl``). With
  both corners in one session, r04 showed hold misses of up to -67.6 ps at the ``rpt_data``
  outputs that did not converge. With one corner loaded they are gone (round 2 below ends at
  +9.5 ps), as expected where the forwarded clock's fast-corner latency takes the slow corner's
  delay up to its source.
- The FIFO and register crossings now carry their bounds in shift too
  (``flow/constraints/crossings.sdc``). Shift hold repair otherwise padded the FIFO word paths
  between ``clk_adc`` and ``clk_core`` past their 1 ns bound in acquire (-142 ps in a trial).
- Global routing puts the clock nets that drive no register (trunk, H-tree and upper tree levels)
  on M6 and M7, with the trunk at twice the width and spacing, and repairs setup on its own
  estimates.

2. Figures
==========

Slacks in ps from each stage's own session, in acquire unless stated:

.. table:: Stage by stage

   ====================== ===================================== ========== ========== ==========
   Stage                  Parasitics, corner                    Setup      TNS (ns)   Hold
   ====================== ===================================== ========== ========== ==========
   placed                 placement estimate, SS, ideal clocks  -5.8       -0.092     -6.8
   placed                 placement estimate, FF, ideal clocks  +196.5     0          -13.8
   tree, before repair    placement estimate, SS                -252.4     -          -64.0
   round 1, setup         placement estimate, SS                -0.5       -0.0005    -64.0
   round 2, hold          placement estimate, FF                +184.5     0          +9.5
   round 3, shift hold    placement estimate, FF (shift)        +615.3     0          +10.0
   round 4, shift hold    placement estimate, SS (shift)        +275.2     0          +23.5
   round 5                placement estimate, SS                +0.1       0          +23.5
   global route           routed estimate, SS                   -66.5      -10.95     +21.4
   global route repaired  routed estimate, SS                   -55.9      -0.54      -8.3
   ====================== ===================================== ========== ========== ==========

Round 2 inserted 3,404 hold buffers, round 3 nine. Global routing had no overflow on any layer
(19.6% of the resources used, M2 41.9%, M3 37.2%, M6 9.3%, M7 1.3%). Its repair took the failing
endpoints from 617 to 89, most of them in ``u_preamble_det`` squares and ``u_chan_est`` products,
each behind a valid or a select that fans out through a buffer tree of about 250 ps::

   u_preamble_det.g_square[3].square_cross[9]/D (SDFHx1_ASAP7_75t_L) 1274.4 1330.3  -55.9 (VIOLATED)
   u_preamble_det.g_square[1].square_upper[9]/D (SDFHx1_ASAP7_75t_L) 1242.0 1287.8  -45.8 (VIOLATED)
   u_chan_est.g_bank[3].s2_im_cos_high[18]/D (SDFHx1_ASAP7_75t_L) 1243.7 1267.5  -23.8 (VIOLATED)

The clock report on the repaired tree database (placement estimate, one corner per session):

.. table:: Core clock, mean / maximum / skew in ps

   ========== ============================ ============================ ======
   Mode       SS                           FF                           Result
   ========== ============================ ============================ ======
   acquire    307.7 / 353.9 / 88.8         208.8 / 236.9 / 57.1         skew
   track      329.8 / 377.9 / 88.8         221.8 / 250.9 / 57.1         skew
   shift      339.3 / 387.3 / 90.2         -                            both
   ========== ============================ ============================ ======

Skew misses 80 ps at SS in every mode, and shift misses 350 ps. The other clocks pass.

3. Logic Checks on the Tree Database
====================================

``signoff run --only structure,crossings,equiv,rtl,gatesim -D final=7_1_tree`` (three jobs) gave:
``crossings``, ``equiv`` and ``gatesim`` pass, the last with every bench run on the synthesized
and the tree netlist, so the rate-switch run passes on a netlist with scan and the clock tree.
``structure`` found 16 unread inputs, ``pwdata[31:16]``, which no register field uses; they are
now listed with that reason. ``rtl`` fails on 2,133 registers. Yosys's memory pass joins
neighbouring words of the unpacked arrays into wide ones (``entry_im[4:7]`` becomes
``entry_im[1]``), so netlist flops carry RTL names that mean other RTL bits. In a trial synthesis,
``memory -nowiden -nordff`` ahead of ``synth``, with ``synth -nordff`` and undriven mux inputs tied
to X, passed all seven ``rtl`` items on a netlist without layout. That change reruns the whole flow
and is not in this pass.

4. Detailed Routing
===================

Detailed routing (``flow/detail_route.tcl``, eight threads) took 12 minutes of pin access and
about 15 more of preparation, then its iterations, with a peak of 39.4 GB:

.. table:: Router violations by iteration

   ========= ============ ============= ==========================================================
   Iteration Violations   Elapsed       Main kinds
   ========= ============ ============= ==========================================================
   0         34,087       1 h 04 min    eolKeepOut and Recheck on M2, Short on M2, Rect Only on M5
   1         3,194        1 h 17 min    eolKeepOut on M2, Recheck on M2 and M3, Rect Only on M5
   2         1,641        32 min        eolKeepOut and Recheck on M2, Rect Only on M5 (240)
   3         310          10 min        Rect Only on M5 (195) and M4 (54)
   4 to 8    236 to 186   about 3 min   Rect Only on M5 (159) and M4 (30) in iteration 7
   ========= ============ ============= ==========================================================

The Rect Only markers on M5 stayed near 200 from the first iteration on, while every other kind
fell away, which points at fixed shapes rather than congestion. Two suspects stand out. The 189
clock nets that drive no register are held to M6 and M7 and must drop through M5 and M4 by via
stacks at 1,457 pins, close to the marker count. The signal pins of the north and south edges are
on M5 and those of the east and west edges on M4. The router's marker file, written only at its
end, would tell them apart. The run was stopped after 9
iterations (186 markers), with far more to go than the session had left, so this pass has no routed database, no ECO, no final
database or GDS, and no sign-off run on a layout.

5. Project Checks
=================

On a netlist written from the repaired tree database (``7_cts.odb``), the scan shift passed through
all eight chains (8 passed, 0 failed). The four-state reset simulation failed 5 of its 36 checks
there: ``scan_out[6:0]`` is unknown after reset, since seven chains end on flops without a reset.
It passes on the synthesized netlist, where ``scan_out`` is tied low. The check stays as it is.
The floorplan check (898 checks) and the SLVT share (0.9%, 1,095 cells) pass on the placed
database, and ``make ci-flow``, ``signoff --early`` (lock, placement, exceptions, constrained and
sdc) and ``signoff --only lock,design`` pass with the new constraints.

6. Open
=======

- The router's Rect Only markers on M5 and M4: read their places and fix the shapes behind them,
  then route again with a marker report every few iterations.
- Detailed routing takes over three hours at this size. The M2 markers of iteration 0 suggest
  keeping more of M2 free in global routing.
- Acquire setup at global route (-55.9 ps) sits behind valid and select fan-outs of about 250 ps
  in ``preamble_det`` and ``chan_est``.
- ``clk_core`` skew of 89 ps at SS against 80, and 387 ps of insertion delay in shift against 350.
- The synthesis change for the ``rtl`` check and ``scan_out`` gated by ``scan_mode`` for the
  four-state reset check were made after this run. The flow through placement passes its CI checks
  with them; the tree, routing and both checks on a final netlist wait for the next run.
- The ECO stage, the final database, the GDS and the sign-off run on them.

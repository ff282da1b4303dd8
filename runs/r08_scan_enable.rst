==========================================
r08: Scan-Enable Repair and Port Buffers
==========================================

A build in ``build/flow_r08`` to try the fixes that r06's sign-off run called for, on the RTL of
commit 4e0b768: from a new floorplan (via arrays from M5 to M8 held to six rows) through
detailed placement, with the electrical repair that lifts the case analysis on ``scan_en`` and
``scan_mode`` and the port buffers, then the tree. It is a trial of the stages up to the tree, not
a run through routing.

1. Changes Since r07
====================

- The M5 to M8 via arrays of the grid have at most six rows (``via_rows_m5_m8``): the stack's M6
  pads are 0.444 um long, against 1.146 um before and the deck's limit of 640 nm (M6.W.2).
- Electrical repair in detailed placement lifts the case analysis on ``scan_en`` and
  ``scan_mode``, so that their nets are repaired like any other.
- Detailed placement runs ``buffer_ports`` on inputs and outputs ahead of electrical repair,
  leaving out the forwarded clock ``sym_clk`` (and, after this run, every clock port).

2. Figures
==========

- The kit's deck, run by ``signoff run --only drc`` on the GDS of the new floorplan alone (85 of
  425 windows, the same as r06's), finds no M6.W.2 marker; it finds 54 of M4.S.2 and 192 of
  M4.W.5 at an SRAM's pins, and the floorplan's unplaced cells are reported as missing from the
  GDS, as expected of a floorplan.
- Detailed placement inserted 111 input and 84 output buffers, and ``scan_en`` now drives a buffer
  tree (two loads at the port). On the placed database, in shift at SS with the placement estimate,
  no pin breaks the slew or capacitance limit (r07's placed database: 3.3 ns of slew at the scan
  flops), and shift setup is +319.1 ps.
- 130,646 cells were placed (r07: 128,288).
- A first try buffered ``sym_clk`` too, and the tree stage then stopped where it hangs the
  forwarded clock's buffer on a leaf net (``cts.tcl``, the buffer's input net had no leaf); the
  flow now leaves that port alone. With it, the tree stage ran through: 32 gate clones at 16 taps,
  all on ``scan_en``, the SRAM clock pins and ``u_sym_clk_buf`` hung on leaf nets (136,528 cells
  after the repair rounds).

.. table:: Repair rounds after the tree, slacks in ps

   ====== ========================= ============ ============
   Round  Mode, corner, repair      Setup        Hold
   ====== ========================= ============ ============
   1      acquire, SS, setup        0.0          -29.1
   2      acquire, FF, hold         +179.2       +9.1
   3      shift, FF, hold           +648.3       +10.0
   4      shift, SS, hold           +319.8       +28.4
   5      acquire, SS, setup, hold  0.0          +20.2
   ====== ========================= ============ ============

The clock report on the repaired tree at SS (placement estimate, acquire and shift only):
``clk_core`` 307.7 / 351.9 / 54.2 ps (mean, maximum, skew) in acquire, and 335.5 / 382.4 / 57.0
in shift, against r07's 355.0 ps maximum. ``buffer_ports`` had given ``scan_clk`` an input buffer:
the acquire constraints that detailed placement reads make no clock of it. The flow now holds
every clock port, as well as ``sym_clk``, out of port buffering; rerun up to the port buffers, that
gave 110 input and 84 output buffers and none on ``scan_clk``. The run was stopped there, so the
tree has not been built again with it.

3. Open
=======

- The tree, routing and sign-off of these fixes: a whole run from a clean checkout.

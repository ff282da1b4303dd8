==========================================
r12: Lockup Latches Two Levels Up
==========================================

A trial in ``build/r12test`` of the tree stage of commit e8cfb6c with one change: a lockup latch
climbs up to two levels of its tree's buffers, each only where the next driver stands within 50
um and is no port. It ran from r10's placed database (a copy with its stage keys) through the tree,
its five repair rounds and ``make clock-report``, at four threads, beside r11's detailed routing.

1. Figures
==========

- Levels lifted: ``scan_lockup_7_0`` and ``scan_lockup_7_1`` two, ``scan_lockup_7_2`` one (a
  port ahead of the next), ``scan_lockup_7_3`` none (62.2 um to the driver ahead).
- Repair rounds after the tree: the last round's slacks equal r10's (setup 0.0 ps at SS, hold
  +20.2 ps); the first round's hold read -28.8 ps (r10: -32.3).
- Clock report, placement estimate, ``clk_core`` mean / max / skew in ps at SS: acquire 307.8 /
  351.9 / 54.3 (r10: 307.7 / 356.2 / 59.0), track 329.8 / 375.9 / 54.3, shift 306.1 / 349.1 /
  54.3 against 350 (r10: 355.8). The latest ``clk_core`` leaf in every mode is now an SRAM clock
  pin, ``u_lane3.u_sums.u_ram/clk``. No clock misses its target in any mode at either corner.

2. Open
=======

- The margin in shift is 0.9 ps on the placement estimate; routed and extracted, r06's tree read
  about 30 ps more. r11, already in detailed routing, carries the one-level lift of commit
  e8cfb6c, and commit 70f0f1c holds this change back until r11 is through, so that main's stages
  up to routing equal r11's.

==========================================
r10: Lockup Latches and Repair at Global Route
==========================================

A trial in ``build/r10test`` of the changes of commits e8cfb6c and 6368b6d, on r09's synthesis,
floorplan and global placement (copied with their stage keys, so that ``make`` ran from the scan
stitch on) at four threads: the lockup latches placed at their launching flops and lifted only
near their driver, then the tree with its repair rounds and the clock report. Its global route
was stopped (section 3); r11 ran that stage.

1. Lockup Latches
=================

The tree stage lifted 3 of the 4 lockup latches one level up their tree and kept
``scan_lockup_7_3`` on its leaf net, the driver ahead standing 62.2 um away. After the last repair
round after the tree, slacks equal r09's (setup 0.0 ps at SS, hold +20.2 ps); the first round's
hold read -32.3 ps against r09's -29.1.

On r06's routed database, the ECO's rule step (run to its edit only, at four threads, in
``build/eco_test``) moved ``scan_lockup_7_1`` from a net whose driver stood 121.9 um away to a
leaf net whose driver stands 60.0 um away, and left ``scan_lockup_7_3`` (91.3 um) where it was,
no net of its tree having a nearer driver. Its detailed route was stopped in pin access: it would
have needed about 37 GB beside r09's detailed route.

The ECO's first timing round (acquire, SS, setup and hold) was run on r06's database after the
rule step, up to its detailed route, which a stub replaced (``build/eco_test``, four threads): the
extracted timing read -20.2 ps of setup and -13.5 ps of hold (sign-off: -20.2 and -15.4 at SS);
the repair resized 3 cells and inserted 1 hold buffer, and the estimate before routing read +5.8
ps and +6.1 ps, with 9 nets to be routed again. The round's code path had not run on a routed
database before; its detailed route was not run.

2. Clock Report of the Tree
===========================

Placement estimate, ``make clock-report`` on ``7_cts.odb``, in ps (mean, maximum, skew):

.. table:: ``clk_core`` by mode and corner

   ======== ====== ========================= ===========================
   Mode     Corner Mean / max / skew         Target (max, skew)
   ======== ====== ========================= ===========================
   acquire  SS     307.7 / 356.2 / 59.0      420, 80
   acquire  FF     208.8 / 240.2 / 39.0      420, 80
   track    SS     329.8 / 380.3 / 58.9      420, 80
   track    FF     221.8 / 254.6 / 39.1      420, 80
   shift    SS     306.1 / 355.8 / 61.3      350, none: MISS
   shift    FF     208.8 / 240.1 / 39.4      350, none
   ======== ====== ========================= ===========================

Every other clock is under 350 ps, with skew of 25.4 ps or less in the rate modes. With the
latest leaf now named (``LATEST`` line), shift's maximum at SS is the falling edge at lockup
latch ``scan_lockup_7_0`` (355.8 ps); the next are SRAM clock pins at 349.1, 347.6 and 346.2 ps and
then flops at 345.8 ps. The latch opens on the falling edge, which reaches the leaves about 40
ps after the rising one at SS; the tree stage's lift of one level does not make up for it here.

3. Global Route Stopped
=======================

Its global route, started at four threads beside r11, was stopped at 20:27 together with r11's
(the watcher that moved r11 onto commit 6368b6d stopped every global-route session on the
machine). r11's global route gives the figures of that stage.

4. Open
=======

- The lockup latch's falling-edge insertion in shift (5.8 ps over 350 on the placement
  estimate).

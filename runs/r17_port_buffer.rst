============================================
r17: scan_clk Port Buffer and Whole Sign-off
============================================

r16's build folder (a clean build of commit 6bed3c6's stages) resumed by make from the pin stage,
with the pin stage of commit 701cc30: ``make eco-pins finish gds THREADS=8`` (43 min 21 s), then
``signoff run signoff/icefall_sync.toml -D build=build/flow -j 12 --record`` on the final database
(36 min 32 s) and the project's own checks beside it (``make -k -j3``, one thread each). Every
stage up to the ECO is r16's; RTL of commit 4e0b768.

1. Cause and Fix
================

r15's and r16's sign-off runs failed the electrical item ``port_buffers`` on ``scan_clk``, whose
pin drove the two scan muxes and the scan leg of the core clock's OR directly. The tree stage had
held the buffer back because trial r14 put shift's latest ``clk_core`` leaf at 361.2 ps with it,
judged then against 350 ps. Shift's ``clk_core`` leaves take ``scan_clk`` through the core clock's
OR gate, which is the mux that the requirements' 420 ps case names, and the architecture gives
420 ps to every ``clk_core`` leaf. The clock report (scripts/clock_report.tcl) now judges
``clk_core`` leaves against 420 ps in every mode. Under the former reading r16 read 352.0 ps
against 350 and r17 reads 366.2 ps.

The pin stage (flow/eco_pins.tcl) now also places a ``BUFx4f_ASAP7_75t_SL`` beside the
``scan_clk`` pin, moves the port's three loads to its output and legalizes it alone, with every
other cell held::

    ECO pins: BUFx4f_ASAP7_75t_SL scan_clk_port_buf at (3.618, 2.7) um takes the 3 loads of scan_clk
    ECO pins: 3 pins moved, nets routed again: clk_fast rst_n scan_clk scan_clk_buffered

Its detailed route ran 190, 185, 185 and 0 violations in 33 min 41 s (peak 39.9 GB), with no
DRT-1231. The tree stage (flow/cts.tcl) is unchanged, so its comment on ``scan_clk`` still gives
the r14 trial and the former target. Editing it reruns every stage from the tree.

2. Sign-off
===========

The whole run ended::

    SIGNOFF FAIL icefall_sync (not signed off): 26 passed; failed: electrical; open: drc

``electrical`` failed on one item only, the stale pending row
(``nothing fails under the pending row icefall_sync:electrical:port_buffers: remove the row``),
and ``port_buffers`` itself passed (``0 ports meet logic with no buffer or pad between``). The row
is removed. Run again alone on the same database with the row gone (``--only electrical``,
10 min 33 s), it passed: ``PASS  electrical   19 of 19 items passed``. ``drc`` is open on the 8 M4.S.2 markers of the 'tool:' row, the same as in r11, r15
and r16. Every other check passed: lock, size, bench, structure, design, coverage, equiv, grid,
placement, gatesim, lvs, rtl, power, macros, crossings, mutants, parasitics, slack, corners, ir,
exceptions, constrained, clocks, sdc, routing and goals. runs/signoff.csv is this run's record.

The sign-off slacks of r17 are given below in ps (extracted, propagated clocks). They equal r16's,
since the buffer delays every shift leaf alike and the port budgets count from the mean arrival.

.. table:: Sign-off slack of r17, ps

   ======= ========== ========= ========== ========= ========== =========
   Mode    Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ======= ========== ========= ========== ========= ========== =========
   acquire +27.3      +25.1     +146.1     +13.5     +201.3     +3.6
   track   +287.2     +25.1     +339.1     +13.5     +368.9     +3.6
   shift   +324.1     +25.1     +536.1     +13.5     +656.2     +3.6
   ======= ========== ========= ========== ========= ========== =========

Other figures: ``0 of 137678 signal nets open``, clock-pin slew 29.9 ps at TT
(``scan_lockup_7_3/CLK``), 137,970 placed cells at 62.8%, power 91.24 mW, IR drop 1.61% on VDD
and 1.42% on VSS, coverage 99.5% of lines and 99.1% of branches, mutants 27 of 30 and 19 of 20.
The mutants check passed its bars with four survivors, which have no test that catches them yet:

- 23: ``u_clock_ctrl.u_fast_scan_mux.select_test`` stuck at 0
- 24: ``~rst_core_n`` inverted in the enable of ``u_cg_acquire``
- 26: ``u_cg_acquire.test_enable`` stuck at 1
- 105: ``u_power_sum.previous_done`` stuck at 1 in the rise detection

A second whole run on the same final database, with the bench of commit 00019e8 (a scan-mode
pause in ``test=rate_switch`` and a late ENABLE inside an STF in ``test=apb``) and the stale row
gone, took 33 min 37 s at ``-j 12``::

    SIGNOFF OPEN icefall_sync (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its only open item is the M4.S.2 'tool:' row. Mutants rose to 28 of 30 (93%) and 20 of 20
(100%): the new checks catch 23 and 105, and 24 and 26 survive (see the README's status).
Coverage, gatesim (24 of 24) and every figure of runs/signoff.csv are unchanged.

3. Project Checks
=================

On the final database and netlist: ``FLOORPLAN CHECK PASS: 898 checks``; ``SLVT share 3.2%``
(4,438 of 137,970 cells); four-state reset ``36 passed, 0 failed``; scan shift ``8 passed, 0
failed``; SRAM pin gaps ``8 M4.S.2 markers, 8 at those gaps, 0 elsewhere``, and its bad input
fails. The clock report passes all 28 lines. The ``clk_core`` figures at SS are given below.

.. table:: clk_core insertion delay at SS, ps (extracted)

   ======= ========== ========== ======== ========
   Mode    r16 max    r17 max    Target   Skew
   ======= ========== ========== ======== ========
   acquire 366.8      366.8      420      65.4
   track   389.8      389.9      420      65.4
   shift   352.0      366.2      420      65.4
   ======= ========== ========== ======== ========

Shift's latest leaf is still ``u_chip_buffer.slot_data[323]/CLK``. The ``scan_clk`` lockup
latches read 127.7 ps at most against 350. Skew at FF is 61.7 ps.

4. Not Done
===========

r17 is not one ``make signoff`` from a clean checkout: it resumes r16's clean build at the pin
stage. The floorplan still places ``clk_fast``, ``rst_n`` and ``scan_clk`` off their tracks, and
the pin stage moves them.

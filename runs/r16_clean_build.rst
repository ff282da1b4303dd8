=========================================================
r16: Clean Build with the ECO's Setup Round and Pin Stage
=========================================================

``make`` of the stages from an empty build folder, in one working session, on a new machine: global
route with commit de7bd80's stages (16:57 to 17:36), detailed route (to 18:31), then the ECO with
the second SS setup round of commit 6bed3c6 and the pin stage of the same commit, fill, the GDS,
the whole sign-off run and the project's checks. Every stage that ran is the content of commit
6bed3c6 (the stages before the ECO are unchanged from de7bd80). RTL of commit 4e0b768. THREADS=8.

1. Up to Detailed Route
=======================

Every SUMMARY line of the tree, the repair rounds and global routing equals r15's: setup 0.0 ps
at SS after the repair rounds with 3,569 FF hold buffers in acquire; global routing no overflow
(20.36%), setup +4.7 ps at SS and FF hold +10.0 ps in acquire and shift on the global routes'
estimate. Detailed routing: 27,662, 2,175, 960, 5, 0 violations in 46 min 25 s (peak 39.0 GB).

2. The scan_clk Open
====================

r15's sign-off found ``scan_clk`` open: its port on M5 did not reach
``u_clock_ctrl.u_scan_gate.u_and/A``. The floorplan places ``clk_fast``, ``rst_n`` and ``scan_clk``
by coordinate at multiples of 48 nm, while the M5 and M4 tracks lie at 12 nm plus multiples of
48 nm, so each pin stands 12 or 20 nm off its tracks. The router says so::

    [WARNING DRT-0421] Term clk_fast has no pins on routing grid
    [WARNING DRT-0421] Term rst_n has no pins on routing grid
    [WARNING DRT-0422] No routing tracks pass through the center of Term scan_clk.

The DEF of r16's routed database shows the detailed route reaching the port through a via up to
M6 and back down to the M5 track at x = 5.100 um::

    - scan_clk ( PIN scan_clk ) ( u_clock_ctrl.u_slow_scan_mux.u_mux B1 ) ...
      + ROUTED M5 ( 5100 208 ) ( * 2604 )
      NEW M6 ( 4992 208 ) ( 5100 * )
      ...
      NEW M5 ( 5100 208 ) VIA56
      NEW M5 ( 4992 208 ) VIA56

After the ECO's first round (whose detailed route computes pin access afresh) the net's M4, M3
and M2 wires remain, but the M5 and M6 wires and both vias to the port are gone, with no router
marker. That is r15's open. Fix (commit 6bed3c6): a pin stage after the ECO, ``flow/eco_pins.tcl``
(``make eco-pins``), moves each signal port pin whose center lies off its layer's tracks onto the
nearest track and routes its net again. On r16 it moves ``clk_fast`` to (3.180, 0.120) um,
``rst_n`` to (0.120, 3.180) and ``scan_clk`` to (5.004, 0.120). The floorplan itself still places
the three pins off their tracks.

3. ECO
======

Round 1 (acquire SS, extracted): ``worst slack max 25.2 | worst slack min 25.4`` and ``11 pins
over the slew limit``. repair_design found 16 slew violations, resized 3 cells and inserted 20
buffers in 16 nets (23 cells, 45 nets routed again). Its detailed route stopped once at DRT-1231
and ran again with ``net11515``. The repair judges its new nets on wire-load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Round 2, new in commit 6bed3c6 (acquire SS setup, extracted again), read what r15's sign-off had
found::

    ECO round: acquire slow setup, routed: worst slack max -10.6 | worst slack min 24.7
    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT

Round 2's detailed route ended with no violation (270, 236, 235, 0). Rounds 3 and 4 (FF
hold in acquire and shift) read +3.6 ps and repaired nothing. The pin stage moved the three pins
and routed their nets again in 37 min 1 s (190, 185, 185, 0 violations; peak 39.8 GB; no
DRT-1231); ``scan_clk`` now runs
straight up its M5 track from the port (``NEW M5 ( 5004 208 0 ) ( * 2604 )`` in the final DEF).
Fill, final database and GDS followed at 21:40.

4. Sign-off (Partial)
=====================

The session had no room for the whole run (about 50 minutes), so ``signoff run --only
routing,parasitics,slack,clocks,electrical,placement -j 10`` ran on the final database (29 min)::

    PASS  placement    4 of 4 items passed
    OPEN  electrical   18 of 19 items passed   (port_buffers: scan_clk, pending)
    FAIL  parasitics   3 of 4 items passed     (only the pending row, now removed)
    FAIL  slack        66 of 67 items passed   (only the pending row, now removed)
    PASS  clocks       36 of 36 items passed
    FAIL  routing      5 of 6 items passed     (only the pending row, now removed)

``routing opens pass 0 of 137677 signal nets open``, no rule marker, no short. Every slack item
passes.

.. table:: Sign-off slack of r16, ps (extracted, propagated clocks)

   ======= ========== ========= ========== ========= ========== =========
   Mode    Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ======= ========== ========= ========== ========= ========== =========
   acquire +27.3      +25.1     +146.1     +13.5     +201.3     +3.6
   track   +287.2     +25.1     +339.1     +13.5     +368.9     +3.6
   shift   +324.1     +25.1     +536.1     +13.5     +656.2     +3.6
   ======= ========== ========= ========== ========= ========== =========

The worst setup path in acquire at SS is ``u_chip_buffer.written_words[1]/QN`` to
``u_chip_buffer.rep_chips[7]/D``, and FF hold ``u_lane2.write_sum_re[12]/QN`` to the SRAM input
``u_lane2.u_sums.u_ram/wd_in[12]``. Clock-pin slew is 29.9 ps at TT (limit 60). Placement: 137,969
placed cells, utilization 62.8%.

A second partial run, ``--only lvs,drc,ir,power,antenna,grid,macros -j 12``, followed::

    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 107 s
    PASS  macros       15 of 15 items passed, 133 s
    FAIL  lvs          7 of 8 items passed, 261 s   (only the pending row, now removed)
    OPEN  drc          3 of 4 items passed, 544 s   (rule/M4.S.2: 8 markers, the 'tool:' row)
    PASS  power        5 of 5 items passed, 553 s   (91.24 mW, workload, acquire, TT)
    PASS  ir           2 of 2 items passed, 785 s   (VDD 1.61%, 11.2 mV; VSS 1.42%)

A third, ``--only corners,sdc,constrained,exceptions,equiv,structure,size``, was stopped at 15
minutes for the session's end: size, structure, equiv and corners passed; sdc, constrained and
exceptions had not finished, so they have no result on r16.

Not run on r16: lock (run alone on the commit), the function checks, rtl, crossings, sdc,
constrained, exceptions and record, so r16 has no verdict of its own
and runs/signoff.csv stays r15's.

5. Project Checks
=================

On the final database and netlist (``make -k -j3``, two threads each): ``FLOORPLAN CHECK PASS:
898 checks``; ``SLVT share 3.2%`` (4,437 of 137,969 cells); four-state reset ``36 passed, 0
failed``; scan shift ``8 passed, 0 failed``. The clock report fails one item::

    CLOCK shift   clk_core slow leaves 18697  mean 299.0  max 352.0 (target 350)  skew  65.4 (target none)  MISS

Its latest leaf is ``u_chip_buffer.slot_data[323]/CLK``. r15 read 347.3 ps, with ``scan_clk``
open, so its port net then carried no full parasitics; r16 is the first extracted figure with the
net whole. Acquire reads 366.8 ps and track 389.8 ps (target 420), skew 65.4 ps at SS and 61.7 at
FF. The SRAM pin-gap check on the second partial run's markers: ``8 M4.S.2 markers, 8 at those
gaps, 0 elsewhere``, ``PASS sram_pin_gaps``, and its bad input fails as it should.

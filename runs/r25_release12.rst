=======================================================
r25: release 1.2, a new layout of the repaired RTL
=======================================================

Run r25 lays out release 1.2 from the RTL: release 1.1's logic with the false-detection counter in
rtl/, the four RTL repairs and the two constraint repairs of release 1.2 (README, Release 1.2). It
follows run r24, which was stopped at global routing. Its sign-off failed on two items; the layout
that signed off release 1.2 is run r30's (runs/r30_release12.rst).

r24
===

``make gds THREADS=8`` on the RTL of commit c807b5e, from an empty build folder. Its constraints
changed twice after detailed placement (a trial of a 1.0 ns offset of ``clk_adc`` and ``pclk`` in
shift with the crossings' hold checks kept there, and its withdrawal), and each time the make was
stopped and restarted at the clock tree, the first stage that reads the changed lines. With the
offset, the shift hold repair read -3,917 ps of setup at FF: ``scan_en`` and the resets are timed
against ``clk_core``, and a 4.0 ns budget after ``scan_clk`` lands after the offset clocks' next
edge at 1.0 ns. The trial was dropped for the capture protocol of the integration notes, section
5.2.

Global routing then read -89.8 ps of setup at SS in acquire on a new path:

::

   sym_ready (input, 500 ps after sym_clk) -> packet_end -> state_next -> front_closing
     -> u_chip_buffer.written_words[10]            slack -89.8 ps (routed estimate)

``front_closing`` was written as ``state_next == IDLE``, which puts every packet-end cause, and so
both stream inputs, on the chip buffer's write path, though the sequencer never enters IDLE from a
packet end. The setup session of global routing could not shorten it (-88.1 ps over 273 endpoints
after 930 iterations) and stopped with GRT-0228. Commit 321f390 writes the condition from the state
and ``ENABLE`` alone, with an assertion that it equals ``state_next == IDLE``.

r25
===

``make gds THREADS=8`` on commit 321f390 in r24's build folder: every stage from synthesis on was
built again, since the RTL changed. The setup session of global routing stopped with RSZ-3006: a
buffer move at the input of a held hold buffer (``hold9423``) while the worst path sat at -8.1 ps.
Commit de7c2ef lets the session go on without buffering after that error, and the make was started
again at global routing.

The second make took every stage before global routing as built and ran from global routing to
the GDS in 202 min 54 s (the ECO stage's three detailed routes among them). Every stage's
inputs at that point were those of commit de7c2ef, so a make from an empty build folder at
de7c2ef builds the same stages.

Stages
======

Figures from the flow's SUMMARY and ECO lines (ps):

.. table:: r25 stage figures

   ================================  ==========================================================
   Stage                             r25
   ================================  ==========================================================
   Floorplan                         cells 16,566.1 um2, macros 4,485.8 um2, core 244.24 x
                                     162.81 um (die 248.56 x 167.13 um, 41,542 um2)
   Repair after the tree, acquire    setup +0.1, hold +25.1
   SS
   Global route, acquire SS setup    -47.6 routed, -10.7 repaired (TNS -94.9), no overflow
   Setup session after FF hold       -55.8 routed; RSZ-3006, then -7.1 without buffering
   Global route, FF hold             +10.0 acquire, +10.0 shift
   Detailed route                    0 violations, peak 39.0 GB
   ECO rule step                     ``port_buffer_scan_en`` at (71.874, 2.43) um
   ECO round 1, acquire SS           setup +13.1, hold +0.7 extracted; 2 slew pins, 12 cells,
                                     23 nets routed again
   ECO round 2, acquire SS setup     +13.3, no miss
   ECO round 3, acquire FF hold      -6.4 extracted; 3 cells, 6 nets routed again
                                     (RSZ-0064 on the margin)
   ECO round 4, shift FF hold        +3.6, no miss
   ================================  ==========================================================

Hand-off views
==============

``make -j3 handoff THREADS=2`` on r25's final database: 8 min 44 s, every view written and
checked (``check_sdc: PASS``). ``make handoff-views`` copied them into handoff/ for the sign-off
run's ``rebuilt`` check (10 of 10). They were not committed, since r25 is not signed off: handoff/
keeps release 1.0's views and handoff/eco1/ release 1.1's. The LEF's outline is 248.562 x 167.13
um, and the pins moved with it.

Sign-off
========

``signoff run signoff/icefall_sync.toml -D build=build/flow --record --out
build/signoff/icefall_sync -j 13`` on commit de7c2ef's working tree with r25's views in handoff/
(29 min 30 s):

::

   SIGNOFF FAIL icefall_sync (not signed off): 27 passed; failed: clocks, goals;
   not applicable: frozen, antenna, levels, faults, record
   fail slew/acquire/TT: 117.83 ps (at most 60), scan_lockup_7_0/CLK; 1 of 19865 pins over
   fail die_area_um2: 41542 (at most 41403)

The same slew line stands for track and shift. Every other check passed: lock 2 of 2, rebuilt 10
of 10, bench 18 of 18, coverage, equiv 6 of 6, mutants (survivors 24 and 26), gatesim 24 of 24
(the rate switch among them, on the synthesized and the final netlist), slack 66 of 66, drc,
lvs, ir (1.76%, 12.3 mV), power (91.4 mW at TT), electrical, sdc, constrained, exceptions,
crossings and routing. The run wrote 15 figures to runs/signoff.csv, which were not committed.

.. table:: r25 sign-off slack, ps

   ========  =========  ========  =========  ========  =========  ========
   Mode      Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ========  =========  ========  =========  ========  =========  ========
   acquire   +13.0      +24.0     +124.9     +13.6     +183.3     +2.3
   track     +231.1     +24.0     +351.6     +13.6     +380.0     +2.3
   shift     +252.9     +24.0     +484.2     +13.6     +610.4     +2.3
   ========  =========  ========  =========  ========  =========  ========

``clk_adc`` is timed at 2.02 ns in acquire and track, and its paths pass.

Own checks
==========

``make -k own-checks THREADS=1`` beside the sign-off run:

::

   FLOORPLAN CHECK PASS: 1115 checks        (utilization 0.529 at the floorplan, 0.622 final)
   CLOCK acquire clk_core slow leaves 18713  mean 316.4  max 391.3 (target 420)  skew  84.9 (target 80)  MISS
   CLOCK track   clk_core slow leaves 18713  mean 337.7  max 414.5 (target 420)  skew  84.8 (target 80)  MISS
   SLVT share 3.0% (limit 32%)               (cells 137755, SLVT 4177)
   reset_x: 36 passed, 0 failed
   scan shift: 8 passed, 0 failed            (chains 0 to 6: 2,481 flops, inverted; chain 7: 2,480)
   MODEL CHECK PASS: 6 of 6 runs passed, 2244 values compared, 0 beyond 5 ps

The pin bad input was refused as it must be. Every other clock-report line is within its target.
The ``clk_core`` skew at SS misses by 4.9 ps, with the latest leaf 391.3 ps in acquire (r22:
357.4). Read on r25's final database: the tree stage lifted ``scan_lockup_7_0`` (at 9.0, 162.5 um)
one level, onto ``clknet_2_2_0_clk_front_t5``, a branch net that also drives 16 ``BUFx16f`` leaf
buffers and whose driver stands at (40.3, 154.4) um. The lift rule looks at the driver's distance
only (at most 50 um), not at the net's load, and the latch sits at the far end of that net, which
gives its pin the 117.8 ps of slew. Whether the skew miss is the same latch (its falling edge) was
not checked.

What stays open
===============

- The die area. Commit b849a1c holds the core at the freeze outline; a trial to detailed
  placement gave 53.1% utilization and a passing floorplan check, but no layout has been finished
  with it.
- ``scan_lockup_7_0``'s clock-pin slew (the lift rule of flow/cts.tcl needs a bound on the
  parent net's load) and the ``clk_core`` skew at SS, both in r25.
- The record and release runs of release 1.2, which need a layout that passes.

After r25
=========

Run r26, ``make gds THREADS=8`` on commit 70468b6 (the freeze outline of commit b849a1c), gave a
core of 243.81 x 162.54 um, and its tree stage left ``scan_lockup_7_0`` on a net of 3 loads, 42.2
um from the driver (r25: 17 loads). Global routing read -0.7 ps of setup at SS after its first
session, but -163.0 ps after the FF hold sessions and -84.2 ps after the setup session (RSZ-3006
again, then without buffering), on the paths from ``sym_ready`` and ``sym_end`` through the packet
end into ``u_sync_ctrl.replay_chip`` and ``sync_report``. Commit d3b6e89 takes the stream ports off
those registers' enables, and r26 was stopped in its first detailed route. Run r27, ``make gds
THREADS=8`` on d3b6e89, was under way when this record was written: its global routing read
-64.5 ps of setup at SS routed and +11.5 ps repaired after the first session (TNS 0), and +14.1 ps
(TNS 0) after the setup session that follows the FF hold sessions (r26: -84.2).

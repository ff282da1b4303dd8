=======================================================
r30: release 1.2, the layout that carries its repairs
=======================================================

Run r30 lays out release 1.2 from the RTL of commit d3b6e89 with the flow of commit dda113d. It
follows runs r25 to r29 (runs/r25_release12.rst has r24 to r26), and it is the run that the
README's Release 1.2 section and the integration notes' section 13 name.

r27 to r29
==========

Run r27, ``make gds THREADS=8`` on commit d3b6e89 with the freeze outline of commit b849a1c, read
+14.1 ps of setup at SS after the setup session of global routing (TNS 0), and was ended by a stop
of the machine in that stage. Its tree stage had lifted ``scan_lockup_7_0`` one level, onto
``clknet_2_2_0_clk_front_t5``, a net of 18 ``BUFx16f`` leaf buffers whose driver stood 42.4 um
away: the case that gave r25 117.8 ps of clock-pin slew at TT.

Run r28 bounded the lift by the next net's load (8 loads at most) and left ``scan_lockup_7_0`` and
``scan_lockup_7_1`` on their leaf nets. The clock report on its tree (placement-estimated
parasitics) then read ``clk_core`` skew 94.9 ps at SS in acquire against 80, the latest leaf being
``scan_lockup_7_0/CLK`` at 407.7 ps. The latch opens on the falling edge, and the timer's path to
it showed why: at SS the fall reaches a leaf about 45 ps after the rise does, most of it in the
core clock's OR gate (``u_clock_ctrl.u_core_or.u_or``: 39.3 ps falling against 20.4 rising).

Run r29 gave such a latch a ``BUFx4`` of its own, beside it, driven from the heavy net. The latch
then came as late (409.8 ps): its buffer took 41.9 ps, what the leaf buffer had taken, from the far
end of a 40 um branch.

Commit dda113d drives the latch's own buffer from the net one level above the heavy one. A trial
of the tree stage on r29's placement read ``clk_core`` skew 60.0 ps at SS in acquire and shift,
with a flop as the latest leaf (371.4 ps). r28 was stopped once its tree had been read, and r29 in its detailed route.

r30
===

``make gds THREADS=8`` on commit dda113d in r29's build folder: the tree stage and every later
stage were built again, since flow/cts.tcl changed. It ran from 10:53 to 14:02 (3 h 9 min), the
tree stage's five repair rounds, six global-route sessions, the detailed route and the ECO stage's
two detailed routes among it. Every stage's inputs were those of commit dda113d, so a make from an
empty build folder at that commit builds the same stages. The tree stage's lockup lines:

::

   Lockup latches, levels lifted: scan_lockup_7_0 2, scan_lockup_7_1 2, scan_lockup_7_2 2,
   scan_lockup_7_3 1; stopped or given a buffer of their own: scan_lockup_7_0 (on its own
   clkbuf_scan_lockup_7_0 from clknet_0_clk_front_t5, 73.2 um, past clknet_2_2_0_clk_front_t5:
   18 loads), scan_lockup_7_1 (on its own clkbuf_scan_lockup_7_1 from clknet_0_clk_adc, 42.5 um,
   past clknet_2_2__leaf_clk_adc: 13 loads), scan_lockup_7_3 (98.6 um)

The clock report on r30's tree (placement estimate) read ``clk_core`` skew 60.0 ps at SS in
acquire and track, ``clk_adc`` 31.0 ps.

Stages
======

Figures from the flow's SUMMARY and ECO lines (ps):

.. table:: r30 stage figures

   ================================  ==========================================================
   Stage                             r30
   ================================  ==========================================================
   Floorplan                         core 243.81 x 162.54 um (39,628.9 um2), die 248.13 x
                                     166.86 um (41,403 um2), utilization 53.1%
   Repair after the tree, acquire    setup 0.0 (the repair's floor), hold +23.0
   SS
   Global route, acquire SS setup    -64.5 routed, +10.9 repaired (TNS 0), no overflow
   FF hold sessions                  +10.0 acquire, +10.0 shift
   Setup session after FF hold       -107.9 routed, +14.1 repaired (TNS 0)
   Detailed route                    0 violations, 55 min 33 s, peak 39.1 GB
   ECO rule step                     ``port_buffer_scan_en`` at (71.604, 2.43) um; one detailed
                                     route (43 min)
   ECO round 1, acquire SS           setup +32.2, hold +26.3 extracted; no miss
   ECO round 2, acquire SS setup     +32.2, no miss
   ECO round 3, acquire FF hold      -1.6 extracted; 5 cells, 10 nets routed again (34 min)
   ECO round 4, shift FF hold        +5.7 extracted, no miss
   ================================  ==========================================================

Hand-off views
==============

``make -j6 handoff THREADS=2`` on r30's final database: about 7 min, every view written and
checked. ``check_sdc`` passed in every mode (hand-off less project slack within 0.1 ps at every
port), with clock arrivals at SS and FF of ``clk_core`` 231.5 to 273.4 and 167.4 to 197.2 ps,
``clk_adc`` 86.6 to 104.5 and 56.8 to 67.3 ps, and ``pclk`` 77.6 to 91.3 and 51.2 to 59.3 ps.
``make handoff-views`` copied them into handoff/ (commit 4e221f8). The LEF equals release 1.0's
byte for byte: the outline and the pins are the freeze outline's. scripts/layout_facts.tcl on r30's
global-route database lists the pin positions, supply stripes and SRAM places that the integration
notes give for r22.

Sign-off
========

``signoff run signoff/icefall_sync.toml -D build=build/flow --record --out
build/signoff/icefall_sync -j 13`` on commit 16db5af's tree with r30's views in handoff/ (38 min):

::

   SIGNOFF PASS icefall_sync: 29 passed; not applicable: frozen, antenna, levels, faults, record

Among the passed checks: lock 2 of 2, rebuilt 10 of 10, bench 18 of 18, coverage (99.5% of lines,
99.1% of branches), equiv 6 of 6, mutants (93% and 100%; survivors 24 and 26), gatesim 24 of 24
(the rate switch among them, on the synthesized and the final netlist), slack 66 of 66, clocks 36
of 36 (clock-pin slew at most 40.2 ps at TT, at ``u_reg_cdc.addr_hold[6]/CLK``; 0 of 19,865 pins
over), goals 3 of 3 (die 41,403 um2), drc (0 violations judged), lvs 7 of 7, ir (1.71%, 12.0 mV),
power (91.0 mW at TT on the workload), routing (0 opens and 0 shorts of 137,225 signal nets, none
above M7) and crossings (8,343 crossings under the configuration's entries). The run wrote 15
figures to runs/signoff.csv (commit 4e221f8).

.. table:: r30 sign-off slack, ps

   ========  =========  ========  =========  ========  =========  ========
   Mode      Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ========  =========  ========  =========  ========  =========  ========
   acquire   +32.2      +26.3     +176.0     +14.5     +239.4     +5.7
   track     +239.3     +26.3     +333.5     +14.5     +361.3     +5.7
   shift     +239.3     +26.3     +481.5     +14.5     +614.9     +5.7
   ========  =========  ========  =========  ========  =========  ========

``clk_adc`` is timed at 2.02 ns in acquire and track, and its paths pass.

Own checks
==========

``make -k own-checks THREADS=1`` beside the sign-off run:

::

   SLVT share 3.9% (limit 32%)               (cells 137513, SLVT 5416)
   reset_x: 36 passed, 0 failed
   scan shift: 8 passed, 0 failed            (chains 0 to 6: 2,481 flops, inverted; chain 7: 2,480)
   MODEL CHECK PASS in 6 of 6 runs           (2,244 values, 0 beyond 5 ps, largest +2.55 ps)
   FLOORPLAN CHECK FAIL: 3 of 1114           (chain 2 read 64 flops; see below)

The clock report is within its targets on every line:

::

   CLOCK acquire clk_core slow leaves 18713  mean 310.1  max 372.3 (target 420)  skew  67.2 (target 80)  ok
   CLOCK track   clk_core slow leaves 18713  mean 331.1  max 395.2 (target 420)  skew  67.2 (target 80)  ok
   CLOCK acquire clk_core fast leaves 18713  mean 218.0  max 270.1 (target 420)  skew  56.1 (target 80)  ok
   CLOCK acquire pclk     slow leaves    81  mean  84.4  max 101.8 (target 350)  skew  54.2 (target 80)  ok
   CLOCK acquire clk_adc  slow leaves  1067  mean  95.5  max 108.7 (target 350)  skew  32.8 (target 80)  ok

The floorplan and scan check read chain 2 as 64 flops long and not reaching ``scan_out[2]``. Its
walk from one scan stage to the next passed at most 7 buffers, and chain 2's link from
``u_golay_corr.g_stage[5].valid_q`` reaches the next flop's SI through 8: the flop's QN is also a
wide-fanout enable, whose net repair buffered in a tree, and the next stage's SI hangs deep in
that tree. The scan shift simulation passed the same chain. Commit 16db5af lets the walk pass 15
buffers; ``make check-final-floorplan check-final-pin-bad`` then passed 1,114 of 1,114 checks on
r30's final database (chains 2,481 x 7 and 2,480), and the pin bad input was refused (``FAIL pin
rst_n on M4 lies 12 database units off its nearest track``).

What stays open
===============

- The release run of release 1.2 (``--release -j 12`` on commit 4e221f8, in a clone outside the
  workspace, so lock was N/A): every check up to goals had passed, none failed, when this record
  was written, and its fault and record steps were still running; its verdict is not on record.
- The integration notes' sections 2 to 10 keep release 1.0's figures; release 1.2's are in
  section 13.

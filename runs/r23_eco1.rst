=======================================================
r23: release 1.1, the false-detection ECO
=======================================================

Run r23 is release 1.1's ECO (specification, section 10) on the routed database of run r22, the
second clean build of release 1.0 (runs/r22_second_build.rst), with its hand-off views, the
project's own checks and the ECO configuration's sign-off runs. It is the run that the README's
Release 1.1 section and the integration notes' section 12 name.

Commands
========

In the project's workspace, on r22's build folder:

1. ``make eco1-gds THREADS=8`` on commit cec21d5, from 09:22, as soon as r22's
   ``build/flow/10_eco.odb`` was written: 58 min 19 s, exit 0. The patched copy and its synthesis
   (``make eco1-synth``) had been made at 06:22 beside r22's first stages.
2. ``make -j3 eco1-handoff THREADS=2`` (12 min 35 s, every view check passed) and ``make
   eco1-handoff-views``; the views were committed as 0dfeaba.
3. ``signoff run signoff/icefall_sync_eco1.toml --record --out build/signoff/icefall_sync_eco1 -j
   7``, the whole configuration, beside r22's own record run.
4. ``make -k eco1-own-checks THREADS=1``.
5. ``signoff run signoff/icefall_sync_eco1.toml --release --out build/signoff/eco1_release -j N``
   in the workspace.

ECO session
===========

Figures from flow/eco1/eco.tcl's ECO1 and SUMMARY lines (ps):

.. table:: r23 ECO figures

   ===================================  ==========================================================
   Step                                 Figure
   ===================================  ==========================================================
   Counter's cone                       159 cells, 16 registers, 41 1.0 nets read
                                        (flow/eco1/patch_cone.py on the patched synthesis)
   Edit                                 292 new cells; 68 1.0 nets tapped through one new buffer
                                        each
   Placement                            every new cell in a free site, the farthest 150.6 um from
                                        ``apb_regs``' flop centre (176.9, 133.2) um; no 1.0 cell
                                        moved
   Clock                                the 16 flops on ``clk_core`` leaf nets ``clknet_4_6`` (6),
                                        ``clknet_4_0`` (9) and ``clknet_4_12`` (1)
   Scan                                 chain 6 between ``u_lane3.update_prod_im[6]`` and
                                        ``u_lane3.update_oldest_im[5]`` (their link 0.5 um from the
                                        new flops' centre): 2,479 to 2,495 flops; one scan-enable
                                        buffer placed after the stitch
   Estimate round, acquire SS           setup -33.2 and hold +11.9 before repair (estimated on the
                                        changed nets); 3 slew pins, no cell changed
   Estimate round, acquire FF hold      -15.6 before repair; 2 hold buffers, 4 nets routed again
   Estimate round, shift FF hold        -40.0 before repair (estimate); no cell changed
   Global route                         385 nets routed again incrementally
   Detailed route                       36 min 44 s, peak 39.8 GB, 0 violations
   Extracted round, acquire SS          setup +21.5, hold +25.7, no miss to repair
   Extracted round, acquire FF hold     +2.3 (setup +197.3), no miss
   Extracted round, shift FF hold       +2.3 (setup +585.2), no miss
   ===================================  ==========================================================

The shift estimate round's -40.0 ps is at ``scan_out[7]``, a 1.0 path: the placement estimate
covers every net, 1.0's too, and 1.0's routed hold in shift at FF is +2.2 ps (r22). The estimate's
clk_core list also held 1.0 endpoints (``u_sync_ctrl.settle_count[4]/SI`` -15.6 ps) and one new
scan link (``u_apb_regs.falsedet_count[8]/SI`` -13.6 ps). The round changed no cell; why its
repair left the new link was not traced. On the routed and extracted wires the same mode and
corner read +2.3 ps with no miss.

Sign-off
========

Record run, whole configuration (45 min 47 s): ``SIGNOFF PASS icefall_sync_eco1: 30 passed; not
applicable: antenna, levels, faults, record``. It wrote the ``icefall_sync_eco1`` rows of
runs/signoff.csv, committed as 1f6e037.

Release run on 1f6e037 in the workspace, ``-j 14`` (55 min 5 s):

::

   SIGNOFF PASS icefall_sync_eco1: 32 passed; not applicable: antenna, levels

lock 2 of 2 (compared with the lock), rebuilt 10 of 10 (handoff/eco1/), frozen 5 of 5 (ports,
pins, pin order, outline and placement: 0 changes), goals 5 of 5 (``cells_moved`` 0,
``cells_removed`` 0), equiv 6 of 6 (77 of 77 outputs and 19,869 of 19,869 registers equal to the
patched RTL's synthesis, with ``scan_en`` and ``scan_mode`` at 0), rtl 7 of 7, gatesim 24 of 24
(rate switch among them, on the synthesized and the final netlist), coverage 99.5% of lines and
99.1% of branches, mutants 28 of 30 and 20 of 20 (survivors 24 and 26, as in release 1.0; a scratch
run before the FIFO-reset case of the apb run had survivor 4 too), faults 6 of 6, record 17 of 17.
Slack in ps:

.. table:: r23 release sign-off slack, ps

   ========  =========  ========  =========  ========  =========  ========
   Mode      Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ========  =========  ========  =========  ========  =========  ========
   acquire   +21.5      +23.8     +151.8     +12.3     +197.3     +2.3
   track     +177.9     +23.8     +354.5     +12.3     +379.1     +2.3
   shift     +177.9     +23.8     +439.8     +12.3     +585.2     +2.3
   ========  =========  ========  =========  ========  =========  ========

The worst setup path at SS in acquire is a 1.0 path, ``u_reset_core.chain[1]`` to
``u_preamble_det.state[1]`` (+21.5 ps; +33.5 ps was r22's worst, on another path); the core reset's
net is one of the 68 tapped 1.0 nets. Track and shift at SS are bound by a new path,
``u_reg_cdc.wdata_hold[9]`` to ``u_apb_regs.falsedet_count[9]`` (+177.9 ps).

Own checks
==========

``make -k eco1-own-checks THREADS=1`` on r23's final database, exit 0:

::

   FLOORPLAN CHECK PASS: 1114 checks
   CLOCK acquire clk_core slow leaves 18713  mean 314.6  max 357.8 (target 420)  skew  54.2 (target 80)  ok
   CLOCK acquire clk_core fast leaves 18713  mean 221.9  max 258.6 (target 420)  skew  45.5 (target 80)  ok
   CLOCK track   clk_core slow leaves 18713  mean 335.7  max 380.9 (target 420)  skew  54.2 (target 80)  ok
   SLVT share 3.4% (limit 32%)          (cells 138331, SLVT 4644, LVT 121859, RVT 11828)
   reset_x: 36 passed, 0 failed
   scan shift: 8 passed, 0 failed       (chain 6: depth 2495, inverted)
   MODEL CHECK PASS: 6 of 6 runs passed, 2244 values compared, 0 beyond 5 ps, 0 on one side only, 0 ports missing

Every other clock-report line is within its target (``clk_adc`` 113.7 ps, skew 60.2 ps at SS).
The layout picture of r23 was not made this session (``make eco1-picture``).

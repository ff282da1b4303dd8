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

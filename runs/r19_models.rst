==========================================================
r19: clean build on the tree-stage merge, hand-off models
==========================================================

Run r19 is ``make build/flow/final.gds build/flow/synth.v THREADS=8`` from an empty build folder on
the stages of commit f3cda06 (the RTL of 8f24eff and the tree stage that hands the ungated leaves
of small taps to a larger tap), then ``make -j3 handoff THREADS=4`` with the hand-off scripts of
82bafe8. It has had no whole sign-off run, so the verdict and the Targets of the README stay r18's.

Stages
======

Synthesis started at 09:28 and the final database was written at 12:10, the GDS at 12:11, the
hand-off views at 12:44. Figures from the flow's own SUMMARY lines (ps):

.. table:: r19 stage figures

   ================================  =================================================
   Stage                             Figure
   ================================  =================================================
   Global route, acquire SS setup    -103.2 routed, +12.8 repaired (TNS 0)
   Global route, FF hold             +10.0 acquire, +10.0 shift after repair
   Detailed route                    28 min 19 s, peak 41.3 GB
   ECO, acquire SS                   setup +32.9, hold +26.7, no miss to repair
   ECO, FF hold                      +3.8 in acquire and shift
   ================================  =================================================

Clock report
============

``make check-final-clocks`` on r19's final database: every line within its target except the
``clk_core`` skew at SS.

::

   CLOCK acquire clk_core slow leaves 18697  mean 314.3  max 392.4 (target 420)  skew  86.6 (target 80)  MISS
   CLOCK track   clk_core slow leaves 18697  mean 335.5  max 415.5 (target 420)  skew  86.5 (target 80)  MISS
   CLOCK shift   clk_core slow leaves 18697  mean 313.9  max 392.9 (target 420)  skew  88.1 (target none)  ok
   CLOCK track   clk_core fast leaves 18697  mean 234.2  max 285.3 (target 420)  skew  57.3 (target 80)  ok

The latest leaf is ``scan_lockup_7_0/CLK`` (392.4 ps in acquire at SS). r18's early lone leaf is
gone, but the skew is above r18's 83.2 ps; the cause at the late end has not been traced.

Model check
===========

``make check-model`` on r19's models (run per mode, side by side), tolerance 5 ps:

::

   MODEL CHECK acquire ss FAIL: 366 values compared, 1 beyond 5 ps, largest +11.39 ps (psel)
   MODEL CHECK acquire ff FAIL: 366 values compared, 1 beyond 5 ps, largest +5.88 ps (psel)
   MODEL CHECK track ss FAIL: 366 values compared, 1 beyond 5 ps, largest +11.39 ps (psel)
   MODEL CHECK track ff FAIL: 366 values compared, 1 beyond 5 ps, largest +5.88 ps (psel)
   MODEL CHECK shift ss FAIL: 390 values compared, 3 beyond 5 ps, largest +11.39 ps (psel)
   MODEL CHECK shift ff FAIL: 390 values compared, 3 beyond 5 ps, largest +5.88 ps (psel)

The ten figures beyond 5 ps are ``psel`` hold (+11.4 ps SS, +5.9 ps FF, every mode) and, in shift,
``scan_en`` (setup -8.1 and hold +9.9 ps at SS, setup -5.7 and hold +5.9 ps at FF). Their cause has
not been found. On r18's models, written before the derates, the input slews and the
earliest-path arcs went into the model writer, 2,044 of 2,244 figures were beyond 5 ps.

On r18's final database, while r19 ran, the same script changes were tried one at a time on the
acquire model at SS: with the derates in the delays and the earliest-path arcs, 37 of 366 figures
were beyond 5 ps; with the input slews as well, 1 (``sym_ready`` hold, +5.68 ps). The shift mode's
``scan_out`` and ``scan_en`` figures on r18 led to the reading of reference-pin budgets at the
timer's own offsets (``scan_out[0]``: 329.1 ps in setup and 293.5 ps in hold, where the reference
register's own late and early arrivals are 338.0 and 284.6 ps).

Partial sign-off run
====================

``signoff run signoff/icefall_sync.toml -D build=build/flow --only slack,clocks --out
build/signoff/r19_timing -j 8`` on r19's final database: slack 66 of 66 items passed (512 s),
clocks 36 of 36 (931 s); figures setup slack +32.9 ps, hold slack +3.8 ps. The other checks were
not run on r19.

CI
==

``.ci/run`` on a clean clone of 259ba1b with an empty HOME ran in 8 min 58 s with no failed target.

Causes found on r19's database
==============================

Clock skew. A dump of every ``clk_core`` leaf's arrival at SS in acquire (scripts/clock_report.tcl's
figures, one line a leaf) puts all leaves but one between 276.1 and 330.3 ps (midway of early and
late); without ``scan_lockup_7_0`` the skew is 54.2 ps. That latch opens on the falling edge, and
``report_checks -format full_clock_expanded`` to its D pin shows the fall reaching it 45.2 ps
after the rise, 22 ps of it in the core clock's OR3 (39.1 ps fall against 17.2 rise). The tree
stage lifts lockup latches up their tree for this reason, but it knew them by the stitched master
``DLLx1_ASAP7_75t_L``: its log lists 7_1, 7_2 and 7_3 and not 7_0, which the placement stage's
repair had resized to ``DLLx2_ASAP7_75t_R`` (the master read from 5_scan_stitch.odb and
6_placed.odb). Commit e7f0a7e knows them by name and kind; the tree stage alone, run again on
r19's 6_placed.odb, lifted 7_0 by two levels and gave 49.9 ps of skew at SS in acquire and track
on the placement estimate.

Model check. ``psel``'s worst hold path (to ``u_reg_cdc.pready``) took 69.2 ps from the port in
flat timing and 79.6 ps in the model writer's session: the AO32's fall from B1 read 31.0 ps there
against 20.8. The kit's cells give a pin pair several conditional arcs; write_sdf writes one
IOPATH for each, and on reading them back the timer annotates the unconditional one onto every
arc and matches none of the COND entries (seen on a one-cell netlist: with the COND entries set to
5 ps and the unconditional one to 99, every arc read 99; with the unconditional one removed, the
COND entries were not read at all). Each arc so took the slowest condition, and hold at ``psel``
was 11.4 ps optimistic. The read-back SDF's timing checks also replaced the library's conditional
checks (3.00 ps of hold at ``pready`` against 4.16 in flat timing). Commit 81934af writes each
pin pair as one unconditional IOPATH with the smallest minimum and the largest maximum of its
entries and leaves the checks out. r19's six models rebuilt with it (timing_model.tcl run by hand
on r19's database) and checked per mode:

::

   MODEL CHECK acquire ss PASS: 366 values compared, 0 beyond 5 ps, largest +2.67 ps (sym_valid)
   MODEL CHECK acquire ff PASS: 366 values compared, 0 beyond 5 ps, largest +1.31 ps (adc_data[10])
   MODEL CHECK track ss PASS: 366 values compared, 0 beyond 5 ps, largest +2.67 ps (sym_valid)
   MODEL CHECK shift ss FAIL: 390 values compared, 2 beyond 5 ps, largest +8.96 ps (scan_en)
   MODEL CHECK shift ff FAIL: 390 values compared, 2 beyond 5 ps, largest -5.73 ps (scan_en)

(track at FF was not rebuilt). ``scan_en`` is the one data input whose port net reaches two cells
(two fanout buffers, 13.5 fF of pin capacitance in the model, most of it wire); the model's
driving cell takes 21.6 ps into that lumped capacitance where flat timing, on the wire's RC, takes
about 13, so the data arrives later in the model: setup -8.1 and hold +9.0 ps at SS. Commit 81934af
also has the ECO stage's rule step put a buffer beside such a pin; on r19's routed database, up to
global route, it placed one buffer, ``port_buffer_scan_en``, at (71.604, 2.43) um.

``make check-model-bad`` on the rebuilt acquire SS model (the bad input of the model check's
``[[fault]]``, adc_valid's setup arc 20 ps later) fails as it should: ``MODEL CHECK acquire ss FAIL:
366 values compared, 1 beyond 5 ps, largest -18.02 ps (adc_valid)``, with adc_valid's setup slack
499.09 ps on the real model and 479.09 ps on the shifted one; the target exits 0.

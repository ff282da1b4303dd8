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

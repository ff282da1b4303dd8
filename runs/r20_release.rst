=======================================================
r20: clean build and release sign-off of release 1.0
=======================================================

Run r20 is a clean build of the final database from an empty build folder on a fresh clone of the
repository, the hand-off views from it, and the release sign-off with the project's own checks on
the commit that holds those views. It is the run that the README's Targets and the Release 1.0
section name.

Commands
========

In a clone of commit e7f0a7e whose ``build`` was a link to an empty folder:

1. ``make build/flow/final.gds build/flow/synth.v THREADS=8``, from 15:34. When its ECO stage had
   begun (17:06, seconds after the detailed route ended) the make was stopped, the clone was
   brought to commit 44e44c7 and the same command was started again. Between the two commits the
   only stage input that changed is flow/eco.tcl (the ECO rule step's port buffer, commit 81934af),
   so the second make took every earlier stage as built and ran the ECO stage, the finish and the
   GDS. Its make ended at 18:46 (99 min 24 s).
2. ``make -j6 handoff THREADS=2``: every view written and checked, 6 min 9 s.
3. ``make handoff-views``; the views were committed as 2b43c1a, and the clone brought to it.
4. ``make signoff THREADS=8 SIGNOFF_FLAGS='--release --record'`` on 2b43c1a, from 18:55: the
   hand-off views (up to date), then the sign-off command, which refused the two flags together,
   then the project's own checks (all passed, below).
5. ``signoff run ... --only slack --record`` on 2b43c1a, committed as 445aef3, and the clone
   brought to it.
6. ``signoff run signoff/icefall_sync.toml -D build=build/flow --release --out
   build/signoff/icefall_sync -j 8`` on 445aef3, from 19:16.

Stages
======

Figures from the flow's SUMMARY lines and logs (ps):

.. table:: r20 stage figures

   ================================  =================================================
   Stage                             Figure
   ================================  =================================================
   Tree stage                        lockup latches lifted: 7_0 and 7_1 by two levels,
                                     7_2 by one, 7_3 none (62.0 um to the next driver)
   Global route, acquire SS setup    -103.2 routed, +12.8 repaired (TNS 0)
   Global route, FF hold             +10.0 acquire, +10.0 shift after repair
   Detailed route                    43 min 56 s, peak 38.6 GB
   ECO rule step                     one port buffer, ``port_buffer_scan_en`` beside
                                     scan_en's pin (its net reached two fanout
                                     buffers); routed again in 42 min
   ECO round 1, acquire SS           8 slew misses, 10 buffers; routed in 48 min,
                                     peak 41.0 GB
   ECO, acquire SS after round 1     setup +33.5, hold +25.3, no miss
   ECO, FF hold                      +2.2 in acquire and shift, no miss
   ================================  =================================================

Clock report
============

``scripts/clock_report.tcl`` on r20's final database with its SPEF, acquire at SS, run on its own
before the release run: ``clk_core`` 18,697 leaves, mean 314.5 ps, latest 357.4 ps
(``u_chan_est.segment_sin[6][8]/CLK``), skew 53.6 ps against 80 (r19: 86.6 ps). The whole report
of the own checks is below.

``make check-final-clocks`` in the own checks (after the refused sign-off, below): every line
within its target. The ``clk_core`` lines:

::

   CLOCK acquire clk_core slow leaves 18697  mean 314.5  max 357.4 (target 420)  skew  53.6 (target 80)  ok
   CLOCK acquire clk_core fast leaves 18697  mean 221.9  max 258.5 (target 420)  skew  45.2 (target 80)  ok
   CLOCK track   clk_core slow leaves 18697  mean 335.6  max 380.5 (target 420)  skew  53.6 (target 80)  ok
   CLOCK track   clk_core fast leaves 18697  mean 234.3  max 272.0 (target 420)  skew  45.2 (target 80)  ok
   CLOCK shift   clk_core slow leaves 18697  mean 314.0  max 356.5 (target 420)  skew  53.6 (target none)  ok
   CLOCK shift   clk_core fast leaves 18697  mean 221.1  max 257.5 (target 420)  skew  45.2 (target none)  ok

The other clocks: ``clk_adc`` at most 113.7 ps with 60.1 ps of skew at SS, ``pclk`` 64.8 and 23.7,
``clk_fast`` 145.9 and 19.3, ``clk_slow`` 114.0 and 0.1, ``scan_clk`` in shift 134.6 and 46.7.

Release sign-off
================

``signoff run signoff/icefall_sync.toml -D build=build/flow --release --out build/signoff/icefall_sync
-j 8`` on 445aef3, 19:16 to 20:16 (60 min 9 s), ended:

::

   SIGNOFF PASS icefall_sync: 30 passed; not applicable: lock, frozen, antenna, levels

lock was not applicable because the clone stood outside the project's workspace; run in the
workspace on the same commit it passed 2 of 2. rebuilt passed 10 of 10 (the committed views equal
r20's), faults 7 of 7 (each planted fault failed its own check: floorplan settings, clock
insertion, SLVT share, four-state reset, scan shift, clock gate, and the model check with
adc_valid's setup arc shifted, which printed ``MODEL CHECK acquire ss FAIL``), record 17 of 17.

.. table:: r20 release sign-off slack, ps

   ========  =========  ========  =========  ========  =========  ========
   Mode      Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ========  =========  ========  =========  ========  =========  ========
   acquire   +33.5      +22.9     +151.6     +12.3     +197.1     +2.2
   track     +305.3     +22.9     +354.5     +12.3     +379.1     +2.2
   shift     +347.3     +22.6     +551.3     +12.3     +666.3     +2.2
   ========  =========  ========  =========  ========  =========  ========

Other figures: clock-pin slew 50.2 ps at TT (``scan_lockup_7_3/CLK``, limit 60), 138,036 placed
cells (122,706 synthesized), utilization 62.8% final, no router violation, no DRC violation judged
(24,330 markers in 15 rules that stock blocks break too), static IR drop 1.56% (10.9 mV), power
91.0 mW at TT on the workload (46.2 mW the SRAMs' assumed power), coverage 99.5% of lines and 99.1%
of branches, mutants 93% and 100% in control (survivors 24 and 26), 7,913 crossings.

Worst endpoints
===============

The worst five setup endpoints at SS in acquire, and the worst five hold endpoints at FF, are listed
below with their place (scripts/worst_endpoints.tcl, the region being the ninth of the die by
thirds). r20's build folder was lost with its machine before they were read, so they come from
r22's final database (runs/r22_second_build.rst), the second clean build of the same commit's
stages, whose sign-off slack in every mode and corner and whose hand-off views equal r20's. They
were read with ``MODE=acquire CHECK=setup CORNER=slow`` and ``CHECK=hold CORNER=fast`` on
``build/flow/final.odb`` with ``build/flow/final.spef``. Hold at FF is the same in every mode.

.. table:: Worst endpoints of r20's stages (read on r22's final database)

   ===== ======== ============================================ ================== =========================
   Check Slack    Endpoint                                     Place (um)         Region
   ===== ======== ============================================ ================== =========================
   setup +33.5    ``u_derotator.rot_re[16]/D``                 (106.77, 53.58)    south
   setup +35.5    ``u_derotator.rot_re[17]/D``                 (106.66, 53.34)    south
   setup +35.7    ``u_despreader.partial_cross[63]/D``         (113.52, 63.30)    center
   setup +36.4    ``u_despreader.partial_cross[61]/D``         (116.60, 62.76)    center
   setup +37.0    ``u_chan_est.g_bank[3].s2_im_sin_low[18]/D`` (55.58, 85.74)     west
   hold  +2.2     ``u_chip_buffer.write_word[18]/D``           (125.13, 23.88)    south, beside bank 0 SRAM
   hold  +3.4     ``u_golay_corr.g_stage[4].a_q[38]/SI``       (35.55, 22.82)     southwest
   hold  +3.9     ``u_chip_buffer.u_bank2.u_ram/addr_in[2]``   (211.42, 40.91)    southeast, at the SRAM
   hold  +4.9     ``u_adc_fifo.store[11][17]/SI``              (4.78, 64.66)      west
   hold  +5.1     ``u_adc_fifo.store[8][44]/SI``               (15.47, 60.88)     west
   ===== ======== ============================================ ================== =========================

The worst setup path starts at ``u_derotator.sin_mag[13]``, in the derotator, where r18's ended
beside the chip buffer's first bank (``rep_chips[8]``, +9.0 ps); the move was not traced.

Own checks
==========

The make of step 4 ran ``make -k own-checks`` after the sign-off command had refused its flags
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``), so the own checks below ran on 2b43c1a, whose stages and views are those of 445aef3. Its
make ended with status 2 for the refused sign-off alone.

::

   FLOORPLAN CHECK PASS: 1114 checks   (utilization at floorplan 0.531, final 0.624)
   FLOORPLAN CHECK FAIL: 1 of 1114     (the pin bad input, rst_n moved 12 nm: refused as it must be)
   SLVT share 3.4% (limit 32%)          (cells 138036, SLVT 4644, LVT 121566, RVT 11826)
   reset_x: 36 passed, 0 failed
   scan shift: 8 passed, 0 failed       (chains 0 to 6: 2,479 flops, inverted; chain 7: 2,476, true)
   MODEL CHECK PASS: 6 of 6 runs passed, 2244 values compared, 0 beyond 5 ps, 0 on one side only, 0 ports missing

.. table:: Model check on r20's models, largest difference (model less flat)

   =======  ======  ========  =====================
   Mode     Corner  Compared  Largest
   =======  ======  ========  =====================
   acquire  ss      366       +2.65 ps (sym_valid)
   acquire  ff      366       +1.32 ps (adc_data[47])
   track    ss      366       +2.65 ps (sym_valid)
   track    ff      366       +1.32 ps (adc_data[47])
   shift    ss      390       +2.00 ps (adc_data[46])
   shift    ff      390       +1.32 ps (adc_data[50])
   =======  ======  ========  =====================

Record run. ``signoff run signoff/icefall_sync.toml -D build=build/flow --only slack --record --out
build/signoff/record -j 8`` on 2b43c1a (19:02 to 19:12): slack 66 of 66 items passed (591 s);
figures written to runs/signoff.csv: setup_slack_ns 0.033489, hold_slack_ns 0.002223 (committed
as 445aef3).

Lock and CI. ``signoff run signoff/icefall_sync.toml --only lock`` in the workspace on 445aef3:
2 of 2. ``.ci/run`` on a clean clone of 2b43c1a with an empty HOME: 9 min 15 s, exit 0, no failed
target.

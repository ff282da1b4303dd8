=======================================================
r22: second clean build of release 1.0
=======================================================

Run r22 is a clean build of release 1.0's final database from an empty build folder, on a machine
whose build folder had been lost with its previous host. It is the second clean build of release
1.0 after r20 and the start of release 1.1's ECO (run r23). Its figures are set against r20's
below. Run r21, a clean build made the same way in an earlier session, was lost with that session's
machine before its figures were committed, so no figure here comes from it.

Commands
========

In the project's workspace on commit cec21d5, with ``build`` a link to an empty folder:

1. ``make gds THREADS=8``, from 06:22 to 09:23 (181 min 15 s), exit 0. Between release 1.0
   (commit 445aef3) and cec21d5 no input of a 1.0 stage changed: the RTL, the constraints, the
   stage scripts and the 1.0 rules of the Makefile are the same, and the Makefile and the sign-off
   configuration only gained release 1.1's targets and files.
2. ``make -j3 handoff THREADS=4`` and ``make handoff-views``, then ``git diff handoff/``
   (section Hand-off views).
3. ``signoff run signoff/icefall_sync.toml --record --out build/signoff/icefall_sync -j N`` on the
   final database, with no ``--only`` (section Sign-off).

Stages
======

Figures from the flow's SUMMARY lines and logs (ps). Every slack figure equals r20's.

.. table:: r22 stage figures against r20

   ================================  ==========================  ==========================
   Stage                             r22                         r20
   ================================  ==========================  ==========================
   Placement repair, acquire SS      setup 0.0, hold +13.0       (not recorded)
   Global route, acquire SS setup    -103.2 routed, +12.8        -103.2 routed, +12.8
                                     repaired (TNS 0)            repaired (TNS 0)
   Global route, FF hold             +10.0 acquire, +10.0 shift  +10.0 acquire, +10.0 shift
   Detailed route                    48 min 13 s, peak 38.7 GB   43 min 56 s, peak 38.6 GB
   ECO rule step                     ``port_buffer_scan_en`` at  one port buffer,
                                     (71.604, 2.43) um; routed   ``port_buffer_scan_en``;
                                     again in 30 min 40 s        routed again in 42 min
   ECO round 1, acquire SS           5 pins over the slew        8 slew misses, 10 buffers
                                     limit, 8 nets, 10 buffers;
                                     routed in 31 min 49 s,
                                     peak 41.3 GB
   ECO, acquire SS after round 1     setup +33.5, hold +25.3     setup +33.5, hold +25.3
   ECO, FF hold                      +2.2 in acquire and shift   +2.2 in acquire and shift
   Whole make                        181 min 15 s                one stop and restart
   ================================  ==========================  ==========================

The wall times differ with the machine's load (release 1.1's RTL checks and CI ran beside r22's
first stages); the results do not.

Hand-off views
==============

``make -j3 handoff THREADS=2`` on r22's final database: 12 min 19 s, every view written and
checked (``check_sdc: PASS``, hand-off less project slack within 0.1 ps in every mode and corner).
``make handoff-views`` then copied the LEF, the six Liberty models and the three SDC files over
the committed ones in handoff/, which are r20's (commit 2b43c1a), and ``git status handoff/``
showed no change: the views of the second clean build are byte for byte those of r20.

Sign-off
========

``signoff run signoff/icefall_sync.toml --record --out build/signoff/icefall_sync -j 7`` on r22's
final database (commit 0dfeaba's configuration; 47 min 7 s, beside r23's record run) ended:

::

   SIGNOFF PASS icefall_sync: 29 passed; not applicable: frozen, antenna, levels, faults, record

rebuilt passed 10 of 10 (the committed views equal r22's). Setup +33.5 / +305.3 / +347.3 ps at SS
(acquire / track / shift), hold +22.9 ps at SS and +2.2 ps at FF: each figure equals r20's. Other
figures: clock-pin slew 50.2 ps at TT, IR drop 1.56% on VDD and 1.42% on VSS, power 91.0 mW at TT,
0 router violations, 0 of 137,746 nets open, 24,330 DRC markers in the 15 rules that stock blocks
break (not judged), 7,927 crossings, 26 exceptions on 1,380 endpoints, gatesim 24 of 24, coverage
99.5% of lines and 99.1% of branches, mutants 28 of 30 and 20 of 20 (survivors 24 and 26). The
run wrote runs/signoff.csv's ``icefall_sync`` rows (commit 1f6e037); of the earlier rows, the
power (91.4 mW) and the synthesized cell count (122,098) were r18's.

The project's own checks were not run on r22's database; release 1.1's (r23) were.

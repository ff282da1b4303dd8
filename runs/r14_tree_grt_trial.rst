==========================================
r14: Tree and Global Route Trial
==========================================

A trial of the tree, repair and global-route changes of commit 98b3293 on r13's placed database
(commit afb4a59, RTL 4e0b768): a clone with those changes and r13's build folder copied up to
detailed placement, ``make global-route THREADS=6``. Figures are on the global routes' estimate
unless a line says otherwise. The build folder was lost with the machine after the session; the
figures below are those that the session wrote down from the stages' SUMMARY lines and from
separate timing sessions on its databases.

1. Tree
=======

Before the change, a trial tree on r13's placement (placement estimate, SS) measured the two
clock port buffers one at a time against r13's tree:

.. table:: Latest clk_core leaf, ps at SS, placement estimate

   ======================= ========== ========== ======= ======
   Tree                    acquire    track      shift   skew
   ======================= ========== ========== ======= ======
   r13 (no port buffer)    352.0      376.0      349.2   54.3
   clk_fast buffered       359.9      382.3      -       48.4
   scan_clk buffered       -          -          361.2   -
   ======================= ========== ========== ======= ======

Targets: 420 ps for clk_core leaves, 350 ps for the other clocks; the shift row is judged against
350 as the clock report reads it. scan_clk's buffer would break shift's insertion delay, so the
flow buffers clk_fast alone; scan_clk stays in signoff/pending.

Each SRAM clock pin has a leaf buffer of its own (BUFx12f SL), so that no leaf net carries an SRAM
pin (r11's 62.7 ps clock slew at TT was on such a leaf).

The first repair round after the tree now starts with repair_design. Its first attempt (r14a)
left 50 slew misses on scan-enable nets: repair_design leaves nets that case analysis holds
constant alone, and scan_en is held at 0 in acquire. With scan_en's case analysis lifted for that
command, round 1 took 110 slew and 3 capacitance misses to none.

2. Global Route
===============

.. table:: Global route sessions, slacks in ps

   ===================================== ============ ============ ===========
   Session                               Setup        Hold         Corner
   ===================================== ============ ============ ===========
   routed                                -54.6        -            SS
   repaired (slew, cap, setup, hold)     -6.3         -            SS
   acquire FF session, routed            -            -16.5        FF
   acquire FF session, repaired          -            +10.0        FF
   shift FF session, routed              -            -32.1        FF
   shift FF session, repaired            -            +10.0        FF
   SS setup session, routed              -106.1       -            SS
   SS setup session, repaired            +4.7         +24.1        SS
   ===================================== ============ ============ ===========

The routed line had 5 slew misses, none after repair; no capacitance miss. The acquire FF session
inserted 1,017 hold buffers, the shift FF session 2. Separate sessions on the written database:
FF hold +3.4 ps in acquire and in shift, shift setup +297.2 ps and hold +24.1 ps at SS, track
setup +270.6 ps at SS, and no slew or capacitance miss in any of them. The overflow line was not
read before the database was lost.

3. What It Decided
==================

- The setup session's resizing took FF hold from +10.0 to +3.4 ps, and r13 lost 3.3 ps of FF
  hold from the estimate to extraction, which cost it an ECO round. Commit b5f135b ends global
  routing with FF hold sessions in acquire and shift after the setup session.
- r14 was not routed. r15, a clean build of commit b5f135b, routes these stages.

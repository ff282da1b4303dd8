==========================================
Icefall-SYNC Runs
==========================================

Each row is a run of the flow that decided something. Slacks are in ps at SS (setup) and at FF
(hold) in acquire, from placement parasitics with ideal clocks unless the stage says otherwise.
Area is the core outline. A dash marks a figure that the stage does not produce.

.. table:: Runs

   ===== ========== ========= ======== ========= ======== ========= ===== ============ ==================
   Run   Commit     Stage     WNS      TNS (ns)  Hold     Overflow  DRC   Cells        Core (um)
   ===== ========== ========= ======== ========= ======== ========= ===== ============ ==================
   r01   0352bcc    placed    -615.1   -378.1    -15.8    -         -     125,811      243.0 x 162.0
   r02   4e0b768    placed    -5.6     -0.045    -14.1    -         -     128,085      243.8 x 162.5
   r03   4e0b768    tree      -267.8   -         -304.3   -         -     130,347      243.8 x 162.5
   r04   4e0b768    tree      -35.5    -0.96     -67.6    -         -     -            243.8 x 162.5
   r05   4e0b768    placed    -5.8     -0.092    -13.8    -         -     128,010      243.8 x 162.5
   r05   4e0b768    tree      +0.1     0         +9.5     -         -     -            243.8 x 162.5
   r05   4e0b768    groute    -55.9    -0.54     -8.3     0         -     -            243.8 x 162.5
   r05   4e0b768    droute    -        -         -        -         186   -            243.8 x 162.5
   r06   4e0b768    tree      +0.1     0         +8.9     -         -     128,331      243.8 x 162.5
   r06   4e0b768    groute    -22.0    -0.26     +1.8     0         -     -            243.8 x 162.5
   r06   4e0b768    droute    -        -         -        -         33    -            243.8 x 162.5
   r06   4e0b768    signoff   -20.2    -0.035    -19.4    -         0     134,319      243.8 x 162.5
   r07   4e0b768    tree      0.0      0         +8.8     -         -     128,288      243.8 x 162.5
   r08   4e0b768    tree      0.0      0         +9.1     -         -     130,646      243.8 x 162.5
   r09   4e0b768    tree      0.0      0         +9.1     -         -     -            243.8 x 162.5
   r09   4e0b768    groute    -21.4    -0.354    +6.6     0         -     136,558      243.8 x 162.5
   r10   4e0b768    tree      0.0      0         +9.1     -         -     -            243.8 x 162.5
   r11   4e0b768    tree      0.0      0         +9.1     -         -     -            243.8 x 162.5
   r11   4e0b768    groute    +0.8     0         +10.0    0         -     137,616      243.8 x 162.5
   r11   4e0b768    droute    -        -         -        -         0     -            243.8 x 162.5
   r11   4e0b768    eco       -72.8    -2.27     +0.8     -         0     -            243.8 x 162.5
   r11   4e0b768    signoff   +24.2    0         -4.4     -         0     137,616      243.8 x 162.5
   r12   4e0b768    tree      0.0      0         +9.1     -         -     -            243.8 x 162.5
   r13   4e0b768    tree      0.0      0         +9.1     -         -     -            243.8 x 162.5
   r13   4e0b768    groute    +1.0     0         +3.1     0         -     -            243.8 x 162.5
   r13   4e0b768    droute    -        -         -        -         0     -            243.8 x 162.5
   r13   4e0b768    eco       +23.0    0         -0.2     -         0     -            243.8 x 162.5
   r14   4e0b768    groute    +4.7     0         +3.4     -         -     -            243.8 x 162.5
   r15   4e0b768    tree      0.0      0         +9.0     -         -     -            243.8 x 162.5
   r15   4e0b768    groute    +4.7     0         +10.0    0         -     -            243.8 x 162.5
   r15   4e0b768    droute    -        -         -        -         0     -            243.8 x 162.5
   r15   4e0b768    eco       +23.3    0         +3.9     -         0     -            243.8 x 162.5
   r15   4e0b768    signoff   -5.1     -0.009    +3.9     -         0     137,974      243.8 x 162.5
   r16   4e0b768    groute    +4.7     0         +10.0    0         -     -            243.8 x 162.5
   r16   4e0b768    droute    -        -         -        -         0     -            243.8 x 162.5
   r16   4e0b768    eco       +25.2    0         +3.6     -         0     -            243.8 x 162.5
   r16   4e0b768    signoff   +27.3    0         +3.6     -         0     137,969      243.8 x 162.5
   r17   4e0b768    signoff   +27.3    0         +3.6     -         0     137,970      243.8 x 162.5
   r18   2084874    tree      0.0      0         +9.8     -         -     -            243.8 x 162.5
   r18   2084874    groute    -28.6    -0.052    +10.0    0         -     -            243.8 x 162.5
   r18   2084874    droute    -        -         -        -         0     -            243.8 x 162.5
   r18   2084874    eco       -54.4    -         +4.3     -         0     -            243.8 x 162.5
   r18   2084874    signoff   +9.0     0         +4.3     -         0     137,516      243.8 x 162.5
   r25   321f390    signoff   +13.0    0         +2.3     -         0     137,755      244.2 x 162.8
   r30   d3b6e89    tree      0.0      0         +9.4     -         -     -            243.8 x 162.5
   r30   d3b6e89    groute    +14.1    0         +10.0    0         -     -            243.8 x 162.5
   r30   d3b6e89    droute    -        -         -        -         0     -            243.8 x 162.5
   r30   d3b6e89    eco       +32.2    0         -1.6     -         0     -            243.8 x 162.5
   r30   d3b6e89    signoff   +32.2    0         +5.7     -         0     137,513      243.8 x 162.5
   r31   c42050f    tree      +0.1     0         +8.3     -         -     -            243.8 x 162.5
   r31   c42050f    groute    -10.2    -0.031    +10.0    0         -     -            243.8 x 162.5
   r31   c42050f    droute    -        -         -        -         0     -            243.8 x 162.5
   r31   c42050f    eco       +13.7    0         +5.0     -         0     -            243.8 x 162.5
   r31   c42050f    signoff   +18.6    0         +5.0     -         0     137,381      243.8 x 162.5
   ===== ========== ========= ======== ========= ======== ========= ===== ============ ==================

Commit is that of the RTL. r03 stopped after the clock tree, before repair, with both corners in
one session; r04 is the designed tree with repair after it. r05's tree row is after its five repair
rounds of one corner each (hold at FF), and its global-route row uses the router's estimate at SS,
hold included. Its detailed-route row gives the router's markers after 9 iterations, unfinished.
r06 follows the same pattern, with the cells of its placed database in the tree row; its
detailed-route row gives the markers after its 20 iterations (all on the trunk nets). r07 is a
clean build of the flow of commit ecd01fe to the repaired tree, with ``scan_clk`` beside the clock
control; its global route was stopped during its repair. r08 tries the scan-enable repair, the
port buffers and the grid's via arrays up to the repaired tree. r09 is a clean build of commit
7fe4c4d and r11 one of commit 6368b6d; r10 tries the lockup-latch changes on r09's global
placement, and r12 the lockup latches two levels up their tree on r10's placed database. Their
global-route rows give setup at SS with the global routes' estimate; r09's hold
is at SS (its global route repaired at SS alone), r11's at FF after its FF session (+8.0 ps at SS). r06's sign-off rows come from the whole
sign-off run on its final database (extracted parasitics, propagated clocks), after the ECO's rule
step; its DRC column is the router's markers, and its utilization the final one. r11's ECO row gives the extracted
routed database at SS ahead of the ECO's repair (TNS from its repair log) and the FF hold that its
second round read; its sign-off row comes from its whole sign-off run (hold: shift at FF, to
``scan_out[7]``; setup: acquire at SS), with its final cells. r13 is a clean build of commit afb4a59
(three global-route sessions, lockup latches up to two levels); its ECO row is the extracted
routed database ahead of repair (hold at FF). r14 tries the tree and global-route changes of commit
98b3293 on r13's placement (hold at FF after its setup session). r15 is a clean build of commit
56739d7; its ECO row is ahead of the slew repair, its sign-off row from its whole run. r16 is a
clean build with the ECO's second setup round and pin stage of commit 6bed3c6; its ECO row is
ahead of the slew repair (FF hold from rounds 3 and 4), and its sign-off row comes from a partial
sign-off run (routing, parasitics, slack, clocks, electrical, placement; no drc, so its DRC column
is the router's markers). r17 resumes r16's build at the pin stage of commit 701cc30 (the
``scan_clk`` port buffer); its sign-off row comes from its whole run. r18 is a clean build of
commit 2084874 (corner pins on their tracks, ``scan_clk``'s buffer in the tree stage, no pin stage)
in one ``make signoff``; its ECO row is the extracted routed database ahead of repair (FF hold from
rounds 3 and 4), and its sign-off row comes from its whole run. r25 is release 1.2's first layout
(commit 321f390's RTL), whose sign-off failed on the die and one clock-pin slew; r30 is release
1.2's signed-off layout (commit d3b6e89's RTL, flow of commit dda113d). r30's tree row is after its
five repair rounds (hold at FF after the acquire hold round), its global-route row after the setup
session that follows the FF hold sessions, its ECO row the extracted routed database ahead of
repair (FF hold from round 3), and its sign-off row from its whole run. The placed utilization of
r25 and r30 was not read (dash). r31 is release 1.3's layout (commit c42050f's RTL, release 1.2's
flow), with its rows read as r30's. The records are the files named after each run in this folder.

The worst setup and hold of each mode at both corners are given below, in ps, with utilization
(cells, taps and macros over the core) at floorplan and after placement repair. The r01 placed
utilization was measured on a repeat of r01 with the same RTL and flow.

.. table:: Slack per mode and corner

   ===== ======= ========== ========= ========== ========= ============ ==============
   Run   Mode    Setup SS   Hold SS   Setup FF   Hold FF   Util. start  Util. placed
   ===== ======= ========== ========= ========== ========= ============ ==============
   r01   acquire -615.1     -5.8      +154.6     -15.8     53.1%        58.1%
   r01   track   +150.3     -5.8      +282.9     -15.8
   r01   shift   +2950.5    -13.1     +3968.9    -15.8
   r02   acquire -5.6       -6.8      +191.7     -14.1     53.0%        59.3%
   r02   track   +200.1     -6.8      +317.7     -14.1
   r02   shift   +2622.6    -25.9     +3775.5    -22.5
   r05   acquire -5.8       -6.8      +196.5     -13.8     53.0%        58.9%
   r05   track   +252.6     -6.8      +340.7     -13.8
   r05   shift   +280.1     -24.1     +617.4     -21.9
   r06   acquire -20.2      -15.4     +188.0     -19.4     53.0%        61.6%
   r06   track   +198.3     -15.4     +312.6     -19.4
   r06   shift   -1396.5    -14.7     -1198.8    -19.4
   r11   acquire +24.2      +21.2     +203.5     +0.8      53.0%        62.3%
   r11   track   +277.1     +21.2     +365.2     +0.8
   r11   shift   +310.0     +21.2     +646.6     -4.4
   r15   acquire -5.1       +24.0     +203.2     +3.9      53.0%        62.8%
   r15   track   +286.8     +24.0     +368.6     +3.9
   r15   shift   +326.4     +24.0     +657.0     +3.9
   r16   acquire +27.3      +25.1     +201.3     +3.6      53.0%        62.8%
   r16   track   +287.2     +25.1     +368.9     +3.6
   r16   shift   +324.1     +25.1     +656.2     +3.6
   r17   acquire +27.3      +25.1     +201.3     +3.6      53.0%        62.8%
   r17   track   +287.2     +25.1     +368.9     +3.6
   r17   shift   +324.1     +25.1     +656.2     +3.6
   r18   acquire +9.0       +24.7     +199.4     +4.3      53.0%        62.8%
   r18   track   +241.8     +24.7     +380.5     +4.3
   r18   shift   +241.8     +24.7     +604.4     +4.3
   r20   acquire +33.5      +22.9     +197.1     +2.2      53.1%        62.8%
   r20   track   +305.3     +22.9     +379.1     +2.2
   r20   shift   +347.3     +22.6     +666.3     +2.2
   r25   acquire +13.0      +24.0     +183.3     +2.3      52.9%        -
   r25   track   +231.1     +24.0     +380.0     +2.3
   r25   shift   +252.9     +24.0     +610.4     +2.3
   r30   acquire +32.2      +26.3     +239.4     +5.7      53.1%        -
   r30   track   +239.3     +26.3     +361.3     +5.7
   r30   shift   +239.3     +26.3     +614.9     +5.7
   r31   acquire +18.6      +26.9     +231.4     +5.0      53.1%        -
   r31   track   +199.1     +26.9     +384.6     +5.0
   r31   shift   +248.4     +26.9     +621.3     +5.0
   ===== ======= ========== ========= ========== ========= ============ ==============

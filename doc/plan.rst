==========================================
Icefall-SYNC Preamble Synchronizer
==========================================

Icefall-SYNC is the control-PHY preamble synchronizer of one 60 GHz receive chain. It takes four
chips per cycle from the AFE deserializer, detects the short training field, marks the frame
boundary, estimates the coarse carrier offset, the channel and the symbol timing, and then
despreads the header and data into 8-bit soft pi/2-DBPSK symbols on a valid/ready stream. A chip
carries two instances. The block is one flat level, ``icefall_sync``, built in ASAP7 and signed off
at SS (0.63 V, 100 C) for a 1.0 GHz core clock, with hold also closed at FF.

The ports, registers and their timing are specified in the interface document (doc/interface.rst
of this repository). This document is the design specification.

1. Signal and Frame
===================

1.1 Control-PHY frame
---------------------

The frame is that of IEEE Std 802.11ad-2012, clause 21.4 (control PHY) with the sequences of
clause 21.11 (Golay sequences). Chips run at 1.76 Gchip/s. The fields seen by the block are listed
below, with chip 0 at the start of the short training field (STF).

.. table:: Control-PHY fields

   ============ ================================================= =========
   Field        Content                                           Chips
   ============ ================================================= =========
   STF          48 x Gb128, then -Gb128, then -Ga128              6,400
   CEF          Gu512, Gv512, Gv128                               1,152
   Header, data pi/2-DBPSK symbols, each spread by Ga32            32 each
   ============ ================================================= =========

Gu512 is [-Gb128 -Ga128 +Gb128 -Ga128], Gv512 is [-Gb128 +Ga128 -Gb128 -Ga128] and Gv128 is
-Gb128. Every chip n of the frame is rotated by j^n (the pi/2 rotation). The header and data bits
are differentially encoded (a one inverts the sign of the previous symbol) and each symbol is spread
by Ga32. The block treats the first despread symbol of the header as the reference of the
differential code and emits a soft symbol for every later one.

The Golay pairs come from the recursion of clause 21.11, with delays D and weights W:

.. table:: Golay recursion

   ========== ========================== ==============================
   Pair       D                          W
   ========== ========================== ==============================
   Ga32, Gb32 1, 4, 8, 2, 16             -1, +1, -1, +1, -1
   Ga128,     1, 8, 2, 4, 16, 32, 64     -1, -1, -1, -1, +1, -1, -1
   Gb128
   ========== ========================== ==============================

With A0 = B0 = the unit impulse, A_k(n) = W_k A_{k-1}(n) + B_{k-1}(n - D_k) and
B_k(n) = W_k A_{k-1}(n) - B_{k-1}(n - D_k). With N the length, Ga(n) = A(N - 1 - n) and
Gb(n) = B(N - 1 - n) for n = 0 to N - 1, the order in which the standard tabulates them, and n = 0
is transmitted first.

1.2 Methods
-----------

The three methods of the block come from the reference documents:

- The power-normalized correlation metric of "Timing Synchronization for 802.11a WLANs under
  Multipath Channels" (section on the proposed timing metric), computed here on the differential
  products of the Gb128 correlator and compared without a divider.
- The window that drops repetitions received while the AGC settles, from "Symbol Timing Detection
  for OFDM Signals with Time-Varying Gain" (section on the proposed detector).
- The maximum-energy timing of "Timing Synchronization for 802.11a WLANs under Multipath
  Channels" (section on fine timing), with the despreading finger set to the strongest tap inside
  the chosen window, because a single-finger despreader needs a path, not the start of a window.

2. Data Flow and Throughput
===========================

Samples arrive at 440 M groups/s (four chips a group, one per ``clk_adc`` cycle with
``adc_valid``). The core takes one group every second cycle in acquire at 1.0 GHz and one group
every cycle in track at 500 MHz. Both rates are 500 M groups/s, 13.6% above the arrival rate, so
the FIFO drains and only absorbs the clock pause of a rate switch.

.. table:: Processing chain

   ================ =================================================== ==============
   Unit             Function                                            Clock
   ================ =================================================== ==============
   ``adc_fifo``     16 x 65 dual-clock FIFO, drop flag, j^-n rotation    ``clk_adc``,
                                                                        core
   ``golay_corr``   Ga128 and Gb128 for every chip, four phases          front gate
   ``diff_prod``    Gb128 times the conjugate of the one 128 chips back  front gate
   ``power_sum``    received power over eight repetitions, AGC window    front gate
   ``slide_sum``    per-lag sliding sums, one lane of 32 lags (x4)       acquire gate
   ``preamble_det`` metric, peak lag, sign flip, boundary                acquire gate
   ``cfo_est``      angle of the peak sum                               sync gate
   ``chan_est``     ``CHEST_TAPS`` derotated channel taps from the CEF   sync gate
   ``timing_est``   maximum-energy window and strongest tap              sync gate
   ``chip_buffer``  4,096-chip history and replay pointer                front gate
   ``derotator``    NCO and four rotators                               track gate
   ``despreader``   Ga32 despreading and differential demodulation       track gate
   ``freq_loop``    decision-directed frequency loop                    track gate
   ``sync_ctrl``    sequencer, rate request, reports                    core
   ``sym_out``      symbol FIFO, stream and report outputs              core
   ``apb_regs``     register file                                       core
   ``reg_cdc``      APB3 slave and handshake into the core              ``pclk``, core
   ``clock_ctrl``   divider, glitch-free mux, scan clock muxes          ``clk_fast``
   ================ =================================================== ==============

Every unit advances on valid strobes. Pipeline registers load every cycle and carry a valid bit.
Delay lines and accumulators advance only on a valid group, so a unit works at one group a cycle
or at one group every second cycle without change.

2.1 Chip and group numbering
----------------------------

``adc_fifo`` numbers the groups that it delivers with a 14-bit index ``grp_index``, which wraps.
``grp_index`` counts every group that ``adc_fifo`` delivers, those discarded in IDLE too, from 0
after ``rst_n`` and after ``adc_rst_n``.
Chip k (0 to 3) of group g has the chip position 4g + k, held as 16 bits. Lane k carries chip k of
every group. All positions in the core (boundary, replay start, history address) are chip
positions modulo 65,536, and all comparisons between them are made modulo that range.

2.2 Number formats
------------------

All samples are two's complement. A chip is 8 bits per rail. Shifts of signed values are
arithmetic (toward minus infinity) unless rounding is stated. sat(x, w) clips x to the range of a
w-bit signed number. Angles are unsigned fractions of a turn: a 16-bit angle has 65,536 to the
turn and a 24-bit phase has 2^24.

3. Units
========

3.1 adc_fifo
------------

The FIFO holds 16 words of 65 bits: the 64 data bits and a drop flag. The write side runs on
``clk_adc``. A group with ``adc_valid`` high is written when the FIFO is not full. When it is full
the group is dropped, and the next group written carries the drop flag. Pointers are 5-bit Gray
counts, each synchronized into the other domain by two flops.

The read side runs on ``clk_core``. In acquire it takes a group only in cycles where
``cadence_phase`` is 0, so groups are spaced by at least two cycles and always enter the pipeline
on the same cycle parity. In track (``take_every_cycle`` high) it takes one group every cycle. The
read word is registered with the lane rotation applied: chip k of each group is multiplied by
(-j)^k, which removes the pi/2 rotation up to a constant phase. Lane 0 is unchanged; lane 1 maps
(I, Q) to (Q, -I); lane 2 to (-I, -Q); lane 3 to (-Q, I). Every rail is then clipped to -127 to
+127, so that each correlator stage below fits one more bit than the one before it. The output is
``grp_valid`` for one cycle, ``grp_chips`` (chip k: I in bits 16k+7 to 16k, Q in bits 16k+15 to
16k+8), ``grp_drop`` and ``grp_index``, which counts delivered groups from 0 after either reset.

Either reset clears both pointers (section 6). A write-side reset therefore also empties the
FIFO as seen from the core, and a read-side reset stops the write side from accepting groups until
it ends.

3.2 golay_corr
--------------

The correlator computes, for every chip position n, the complex correlations
Ca(n) = sum over i of Ga128(i) x(n - 127 + i) and Cb(n) likewise with Gb128, over the 128 chips
ending at chip n. It is the efficient Golay correlator: seven delay-add stages in the order of the
recursion in section 1.1, each forming W_k a + b(n - D_k) and W_k a - b(n - D_k) from the A branch
a and the delayed B branch b, with a register after every stage. Because Ga and Gb are the
recursion's outputs reversed in time, this cascade is their matched filter. Delays of 4, 8, 16, 32 and 64 chips are 1, 2, 4, 8 and 16 groups of
the same lane. Delays of 1 and 2 chips take the earlier lanes of the same group and the last lanes
of the previous group. Each stage adds one bit, so the outputs are 15 bits per rail. Output lane k
of a valid output holds Ca and Cb at the chip position 4 ``cor_index`` + k.

3.3 diff_prod
-------------

For each chip position n, the held value is h(n) = sat((Cb(n) + 64) >> 7, 6) on each rail (rounded,
because a floor here biases the angle of the sums by up to 2 degrees), and the product
is p(n) = Cb(n) x conj(h(n - 128)), rounded to 16 bits per rail:

    p_re = sat((Cb_re h_re + Cb_im h_im + 4) >> 3, 16)

    p_im = sat((Cb_im h_re - Cb_re h_im + 4) >> 3, 16)

The hold is 32 groups deep in each lane (128 chips), advances on every valid group and is never
cleared. Its contents after reset are treated as stale by the fill rule of section 3.5.

3.4 power_sum
-------------

The group power is the sum of I^2 + Q^2 over the four chips of a valid group (17 bits). Groups are
summed into blocks of 32, numbered by the upper nine bits of the group index, so that a block ends
with the group whose index has its low five bits all ones. The last eight complete block sums are
held, and their total is ``power_total`` (25 bits), with ``power_block`` the number of the newest
block in it. The block registers are cleared on ``sums_restart``.

The AGC-settle window starts when the sum of a complete block b exceeds four times the sum of block
b - 1 plus 4,096. Products of the groups 32 (b + 1) to 32 (b + 1) + ``AGC_GROUPS`` - 1 are then
written as zero (register ``AGC``; 0 disables the window). The window is passed to the lanes as
``agc_armed``, ``agc_begin`` and ``agc_end`` (group indices, compared modulo 16,384), because the
product stream lags the group stream by a few groups and must be zeroed by its own index. A new
rise moves the window. A rise is tested only between two complete blocks that both began after the
restart. A restart also closes an open window.

3.5 slide_sum
-------------

Each lane keeps the 32 lags d = 4w + k of its lane k (w = 0 to 31). Its ring macro (256 x 32)
holds eight repetitions of 16-bit products at address 32r + w, where the repetition count r (three
bits) steps when w wraps from 31 to 0. Its sum macro (32 x 46) holds the 23-bit sums of each lag,
real part in the low half. For each valid product the lane:

1. reads the ring and the sum at the product's address in the cycle of ``prod_valid``,
2. captures both read words in flops in the next cycle,
3. computes new_sum = old_sum + new_product - oldest_product with a carry-save stage and one 23-bit
   adder in the following cycle, into the write-data register,
4. writes the ring and the sum macros in the cycle after that.

Groups arrive on one cycle parity in acquire, so reads fall on even and writes on odd cycles and
the single ports never collide. The update path from the capture flops to the write-data register
is one core cycle, and it sets the acquire clock.

A fill counter counts products since ``sums_restart``. During the first 32 (the first repetition) the
product, the old sum and the oldest product are all taken as zero, so every sum word is rewritten
from zero whatever the macro held. Until 256 products have passed, the oldest product is taken as
zero. After 288 products the window holds eight repetitions of valid products, and ``window_full`` is
high from the sum of the 288th product on. A product whose group index lies in the AGC window is taken as zero. The lanes accept no
product before the first ``sums_restart`` after reset. The product that is written to the
ring is the same as the one added to the sum, so the sum stays exact. Eight 16-bit products need
19 bits. The 46-bit word gives 23 bits a rail, and the four upper bits are sign extension.

Outputs, one cycle after the write-data register loads: ``sum_valid``, ``sum_index`` (the product's
group index), ``sum_word`` (w), the new sum and the product as written.

3.6 preamble_det
----------------

Each valid sum gives four lags. For each lag the metric terms are

    m = (S_re >> 7)^2 + (S_im >> 7)^2    (S truncated to 16 bits a rail before squaring)

    q = (P >> 9)^2                       (16 bits before squaring)

and the lag passes when 256 m >= T q, with T the 16-bit threshold (register ``THRESH``, 8
fraction bits). P is the power total whose newest block is the one before the sum's block (the
sum's index shifted right by five, less one). The detector keeps the last two totals that
``power_sum`` gave and takes the one with that block number, so the result does not depend on how
far the group stream runs ahead. A clean STF with 8 repetitions in the window gives m/q = 0.25. Nothing passes until
``window_full``.

After the first pass the detector lets the next 256 valid sums go by (the passing sum not counted),
so that every lag's window holds eight STF repetitions, and then searches the 32 valid sums after
them (all 128 lags) for the largest m, the
earliest on a tie in arrival order and lane order. Searching at once would compare lags whose
windows hold different numbers of STF repetitions. It records the
lag (``peak_lag``), the lane, the sum and the group index. No flip is tested during the wait and the search. After the search, each time the peak lag comes
round, the
product p at that lag is tested against the peak sum S_pk held from the previous repetition:

    flip when (p_re (S_pk_re >> 7) + p_im (S_pk_im >> 7)) < 0

If there is no flip, S_pk is replaced by the new sum at the peak lag. The flip marks the -Gb128 at
the end of the STF. ``boundary_valid`` pulses with ``boundary_chip`` = 4 x ``sum_index`` + lane of the
peak lag, and ``peak_re`` and ``peak_im`` = S_pk >> 7 (16 bits). If no flip arrives within 56
repetitions (1,792 valid sums) of the first pass, counting the passing sum as the first,
``detect_timeout`` pulses. A flip on the last of them is still a boundary, and ``detect_timeout``
pulses only after it. Testing the product
against the peak sum keeps the margin at a large offset, where the raw product turns by up to 68
degrees a repetition.

3.7 cfo_est
-----------

The coarse offset is the angle of the peak sum, theta, the carrier phase turned in 128 chips. A
CORDIC in vectoring mode computes it. The input is first rotated into the right half plane (by a
half turn when the real part is negative, adding 32,768 to the angle), with x and y held as 22 bits
(the 16-bit values shifted left by 3, with room for the CORDIC gain of 1.65). Then, for i = 0 to 13, with d = +1 when y < 0 and -1
otherwise: x' = x - d (y >> i), y' = y + d (x >> i), angle' = angle - d a_i, where a_i is
round(atan(2^-i) x 65,536 / 2 pi). The result ``cfo_angle`` is the 16-bit angle modulo 65,536. It is
ready within 30 cycles of ``start``.

3.8 chan_est
------------

The channel estimate has ``CHEST_TAPS`` taps (T, 64 by default, 48 to 80 accepted) and a precursor
span of P = T / 4 taps. The CEF segments s = 0 to 7 (Gu512 then Gv512) end at chip positions
B + 256 + 128 s, with B the boundary chip. Tap t of segment s is read at chip position
c = B + 256 + 128 s - P + t, from the correlator of the segment's type, with the segment's sign:

.. table:: CEF segments

   === ===== ====== === ===== ======
   s   Type  Sign   s   Type  Sign
   === ===== ====== === ===== ======
   0   Gb    -      4   Gb    -
   1   Ga    -      5   Ga    +
   2   Gb    +      6   Gb    -
   3   Ga    -      7   Ga    -
   === ===== ====== === ===== ======

Each segment's correlation still turns with the carrier offset, so it is first rotated by the
conjugate of the coarse phase step, psi_s = -s theta (16 bits, modulo a turn). The rotation takes
c8 = round(511 cos(2 pi i / 256)) and s8 = round(511 sin(2 pi i / 256)), with i the upper 8 bits of
psi_s:

    r_re = (C_re c8 - C_im s8) >> 9,  r_im = (C_re s8 + C_im c8) >> 9

and the tap accumulates sign x r, as 19 bits a rail. Without the rotation, a 2.42 MHz offset turns
63 degrees a segment and the main tap falls by 13 dB. The taps are cleared at ``start``. After the
last tap of segment 7, the taps are streamed out one per cycle in index order (``tap_valid``,
``tap_index``, ``tap_re``, ``tap_im``, and ``tap_last`` with the last).

3.9 timing_est
--------------

Each tap gives the energy e_t = (h_re >> 5)^2 + (h_im >> 5)^2. The window length W is the register
``TIMING`` (1 to 16; 0 counts as 1 and larger values as 16). The window start w chosen is the one
with the largest sum of e over taps w to w + W - 1 (taps past T - 1 count as zero), the earliest on
a tie. The finger tap t is the one with the largest e inside that window, again the earliest on a
tie. The timing offset is t - P, as a signed 8-bit number of chips, and ``timing_valid`` pulses
within T + 24 cycles of the last tap.

3.10 chip_buffer
----------------

The history holds the last 1,024 groups in four 256 x 64 macros. Bank k holds lane k. Word a of
bank k holds chip k of groups 4a to 4a + 3 (group 4a + i in bits 16i + 15 to 16i), so each bank is
written once every four groups, when the group with index low bits 11 arrives, from a staging
register. Replay reads all four banks at one address in one cycle, which gives four groups.
Reads take one cycle in every four, and a staged write waits for the next cycle that has no read.
The front clock gate closes in IDLE, and the groups drained there never reach the history. A word
is written only if its first group arrived after the gate last opened, and a word completed on the
gate's last edge is written at once, so no write is left pending while the gate is closed. That
write reaches the macros on the first edge after the gate opens again.

Replay starts at ``replay_chip`` = H, the header's first chip on the chosen path. It delivers
aligned groups: aligned group j of the packet holds chips H + 4j to H + 4j + 3, built from two
consecutive history groups when H is not a multiple of four. Symbol i of the packet is aligned
groups 8i to 8i + 7, and ``rep_pos`` gives the group's place in its symbol. A symbol is started only
when ``issue_ok`` is high, and ``symbol_issue`` pulses then. Once started, its eight groups are
delivered one a cycle, without a gap, as long as their history groups have been written. Replay
reads no group that has not been written.

The overrun rule compares the write index with the replay read index. When the writer is 1,008
groups or more ahead of the next group that replay needs, ``overrun`` pulses and replay stops.
``replay_stop`` stops replay at once.

3.11 derotator
--------------

The NCO phase is 24 bits and steps by f a chip, with f = 2 x ``cfo_angle`` (sign-extended from 16
bits to 24) plus ``loop_freq``. At ``start`` the phase is cleared. Chip k of each valid group is
rotated by minus its phase: phi_k = phi + k f, with phi advanced by 4 f every valid group. The
rotation uses c9 = round(255 cos(2 pi i / 1024)) and s9 = round(255 sin(2 pi i / 1024)), with i the
upper 10 bits of phi_k:

    y_re = (x_re c9 + x_im s9) >> 8,  y_im = (x_im c9 - x_re s9) >> 8

The outputs are 9 bits a rail. ``loop_freq`` is taken into f only at the first group of a symbol. The loop's update from symbol
k therefore applies from the first group of symbol k + 2, whatever the replay pace, which keeps
the soft values independent of stalls.

3.12 despreader
---------------

For each symbol the despreader forms y = sum over i of Ga32(i) z_i over the 32 rotated chips of the
symbol (15 bits a rail). The first symbol after ``start`` is the reference. For every later symbol it
forms the differential product d = y_k conj(y_{k-1}) and emits

    soft = sat(d_re >> SOFT_SHIFT, 8)

with ``SOFT_SHIFT`` from the register ``LOOP`` (13 by default). A positive soft value is a zero bit.
``ds_z_re`` and ``ds_z_im`` are sat(d >> 12, 16) for the frequency loop. The reference symbol
gives a ``ds_valid`` with ``ds_reference`` high and no soft value.

3.13 freq_loop
--------------

After each non-reference symbol the loop takes the decision b = sign of ``ds_z_re`` (+1 when zero
or positive) and the error e = b x ``ds_z_im``, and updates

    loop_freq = sat(loop_freq + ((e + r) >> LOOP_SHIFT), 24)

with ``LOOP_SHIFT`` from the register ``LOOP`` (6 by default) and r = 2^(LOOP_SHIFT - 1) (0 when
``LOOP_SHIFT`` is 0). The rounding is half up, and it keeps small negative errors from pulling the
loop. ``loop_freq`` is cleared at
``start``. From the symbol's last group entering the derotator to the new ``loop_freq`` at the
derotator's phase input takes at most 7 core cycles, which is an assertion of the RTL.

3.14 sync_ctrl
--------------

The sequencer has the states below.

.. table:: Sequencer states

   ======== ===== ============================================================ ============
   State    Code  Action                                                       Rate
   ======== ===== ============================================================ ============
   IDLE     0     ``ENABLE`` low. The FIFO is drained and groups are discarded. acquire
   ACQUIRE  1     sums run, metric armed once ``window_full``                  acquire
   SYNC     2     boundary found: coarse offset, channel and timing estimates  track
   TRACK    3     replay, despreading, symbols out                             track
   DONE     4     stream flushed, status report sent                           acquire
   ======== ===== ============================================================ ============

Entry into ACQUIRE (from IDLE, DONE or a timeout) waits 32 cycles for groups in flight and then
pulses ``sums_restart``. At the boundary the sequencer requests track at once and sends nothing
until timing is known. When ``timing_valid`` pulses it sends the sync report and starts replay at
H = B + 1,281 + timing offset. The packet ends on ``sym_end`` (on the edge that carries it), on an APB abort, on the programmed
symbol limit, on an overrun, or on a FIFO fault (a reset of the write side, or a dropped group)
while in SYNC or TRACK. At the end the sequencer raises ``flush`` and ``replay_stop`` and enters DONE, which discards the
waiting symbols. In DONE it sends the status report with every cause seen in the ending cycle, and
one cycle later it enters ACQUIRE.

A free-running toggle, ``cadence_phase``, paces the FIFO in acquire. ``take_every_cycle`` is high
in SYNC and TRACK, so the core takes a group every cycle from the boundary on, at the fast rate
until the clock switch completes. The unit clock gates are enabled as follows: the front gate in
every state but IDLE, the acquire gate in ACQUIRE, the sync gate in SYNC and in the cycle of
``boundary_valid``, and the track gate in SYNC and TRACK. Each gate is also open during reset. An end in SYNC sends the status report without a sync report.

3.15 sym_out
------------

The symbol FIFO holds 8 symbols. ``issue_ok`` is high while the symbols in the FIFO plus those
issued but not yet despread are fewer than 8, so replay never overfills it. ``flush`` is a level,
high whenever the sequencer is not in TRACK. While it is high the FIFO is empty, the in-flight count
is zero, ``issue_ok`` is low and arriving symbols are dropped. ``sym_valid`` falls with ``flush``,
so nothing is transferred after the edge that ends a packet. Reports are registered and sent on ``rpt_data`` with
a one-cycle ``rpt_valid``.

4. Clocking and Rate Switching
==============================

4.1 Clocks
----------

.. table:: Clocks

   =========== ============================== ======= ========================================
   Clock       Source                         Period  Sinks
   =========== ============================== ======= ========================================
   clk_fast    port, PHY PLL                  1.0 ns  divider, fast side of the mux control
   clk_slow    divider gate output            2.0 ns  slow side of the mux control
   clk_core    core OR gate output            1 or 2  the core and all twelve macros
   sym_clk     ``clk_core`` at its port        1 or 2  receiver of stream and report
   clk_adc     port, deserializer             2.02 ns FIFO write side
   pclk        port                           10.0 ns APB side
   scan_clk    port, test pin                 10.0 ns every flop, in shift only
   =========== ============================== ======= ========================================

The divider is an ICG on ``clk_fast`` whose enable toggles every cycle, so ``clk_slow`` is high for
0.5 ns of every 2.0 ns and no flop output lies in the clock path. The core clock is the OR of three
gated clocks: ``clk_fast`` through the fast ICG, ``clk_slow`` through the slow ICG and ``scan_clk``
through an AND with ``scan_mode``. Each ICG takes its enable through its own latch in its clock's
low phase. The fast and slow enables are a break-before-make pair, each cleared before the other is
set, with the other's enable synchronized into its domain. A switch in either direction completes
within 11 ``clk_fast`` cycles of the request reaching the control flops, and stops the core clock
for at least two ``clk_fast`` periods between the last edge at the old rate and the first at the
new one. A request withdrawn before the switch completes may stop
the core clock without changing its rate. The slow clock's pulses are a subset of the fast clock's,
so reset opens the fast gate within three ``clk_fast`` cycles without a glitch. In reset the divider
passes every ``clk_fast`` edge, so the slow-side control flops take the reset whatever the rate was
when it came.

Scan muxes sit only on the branches to the clock-control flops. With ``scan_mode`` high, both ICG
enables are forced low and ``scan_clk`` reaches the whole core, and ``sym_clk``, through the third
OR input. The tester drives ``clk_adc`` and ``pclk`` with the scan clock's waveform in shift, and
pulses each of the three clocks in a tester cycle of its own in capture (integration notes,
section 5.2).

4.2 Insertion-delay budget
--------------------------

Every cell on the clock path is SLVT. The path from the ``clk_fast`` pin to the core OR output has
two cells (an ICG and the OR), since the scan mux is no longer on it. The budget for ``clk_core``
leaves, which have 420 ps, is:

.. table:: Core clock budget

   ============================================== ======
   Segment                                        Budget
   ============================================== ======
   Pin to the OR output, through ICG and OR       70 ps
   Divider ICG ahead of it, in track only         40 ps
   Trunk from the southwest corner to the taps    140 ps
   Taps to leaves, including unit clock gates     140 ps
   Margin                                         30 ps
   ============================================== ======

Acquire uses 350 ps of the 420, and track 390. The ``clk_adc`` and ``pclk`` leaves have 350 ps
and no gate ahead of their trees.

5. Memories
===========

The twelve macros are the kit's fakeram views behind the wrappers ``ram_256x32``, ``ram_32x46`` and
``ram_256x64``. The project's simulation models keep the kit's module and pin names with plain
overwrite semantics, because the kit's models OR each write into the old word. Their Liberty is
typical-only, so timing through them carries a 10% derate and is an estimate.

.. table:: Macros

   ================== ========== ===== ==============================================
   Macro              Size (um)  Count Use
   ================== ========== ===== ==============================================
   fakeram7_256x32    8.36 x 42  4     product ring, one lane each
   fakeram_32x46      6.08 x 11  4     per-lag sums, one lane each
   fakeram_256x64     16.72 x 42 4     history, one lane each
   ================== ========== ===== ==============================================

6. Resets
=========

Each domain has one reset. Each is synchronized with asynchronous assertion and, in scan mode,
taken straight from its pin. Scan flops in ASAP7 have no asynchronous reset, so the rest of the logic
is reset synchronously. Where a reset enters logic that keeps running (the clock control, the FIFO
side of the other domain and the APB side), two plain flops follow the synchronizer, so that the
assertion is also synchronous to the receiving clock.

.. table:: Reset of one domain alone

   ============= =====================================================================
   Reset         Effect
   ============= =====================================================================
   ``rst_n``     Core, clock control and FIFO read side reset. The core runs at the
                 fast rate. The FIFO write side drops groups until the reset ends.
                 APB accesses to core registers complete with ``pslverr``.
   ``adc_rst_n`` FIFO write side reset and read side reset. A packet in SYNC or
                 TRACK ends with the FIFO-fault flag and the core returns to ACQUIRE.
   ``presetn``   APB side reset. The core runs on. An access in progress completes
                 in the core at most once.
   ============= =====================================================================

7. Floorplan
============

The outline is a 3:2 rectangle sized for 53% starting utilization of cells and macros. The
floorplan script computes it from the synthesized cell area and the macro area. With ``CHEST_TAPS``
at 48 the cells take 16,341 um2 and the twelve macros 4,486 um2, so the core needs 39,300 um2,
which gives 243.0 x 162.0 um. Data flows west to east. The ADC pins, ``adc_fifo`` and the input
registers are at the west edge, middle. The ``clk_fast`` pin and the clock control are at the
southwest corner, with the correlator and the differential products beside them. The eight
accumulation macros sit along the north edge in four lane columns, the ring against the edge and
the sum macro below it, lanes 0 and 1 facing each other across a channel for their update logic
(MY and R0), and lanes 2 and 3 likewise. The four history macros sit on the south edge in two
facing pairs with ``chip_buffer`` between them. The derotator, despreader, loop and ``sym_out`` are
in the east with the stream and report pins. APB is on the north edge, west part, and scan on the
south edge, west part. Macros get halos for their hold buffers. Signals route on M2 to M7, and the
grid uses M1 and M2 rails, M5 straps and an M8 and M9 mesh.

At RTL freeze (the RTL of commit 4e0b768) the 53% outline gives a core of 243.81 x 162.54 um and,
with 2.16 um margins, a die of 248.13 x 166.86 um (41,403 um2). The specification's locked limits
hold that die area as the most the block may take.

The hand-off GDS holds each SRAM as an empty cell of its name (``fakeram7_256x32``,
``fakeram_32x46``, ``fakeram_256x64``), which chip assembly fills with the memory's own layout.
The kit gives the SRAMs as LEF abstracts and Liberty views only. An abstract's pin shapes are not
layout, and streamed as layout they would overlap the memory's GDS at assembly (r06 to r17 streamed
them, and the kit's deck marked 8 M4 spacing errors between the abstracts' own pins and supply
stripes). Spacing from the block's wires to the SRAM pins is held by the router and by sign-off's
routing check, which read the SRAMs' LEF.

7.1 Size
--------

The requirements plan about 50,000 placed cells, and the architecture's estimate by unit sums to
49,400 synthesized cells before buffering (review finding R9). ``CHEST_TAPS`` was to be set once
from the first placed count to the value nearest 50,000 placed cells. At 48 (rtl/icefall_sync.sv),
the end of its range nearest the estimate, the design synthesizes to about 122,000 cells and places
at about 138,000. Run r18 synthesized 122,098 cells (buffers and ties aside) and placed 137,516
(fill and taps aside), and the first placement, r01, had 125,811. The specification takes the measured size. Nothing is added
or cut to reach the estimate, and the outline follows from the measured cell area (core 39,629 um2
at 53%, against the 24,500 um2 that the estimate gave).

The size of each unit is listed below against its estimate, as standard cells without the SRAMs. The
figures come from a hierarchical synthesis of the RTL of commit bd85d87 with flow/synth.tcl, changed
only to keep the units as modules (``read_slang --keep-hierarchy``, and ``setattr -mod -set
keep_hierarchy 1 icefall_sync/t:* %M`` before the flattening step) and to end in ``stat -top
icefall_sync -liberty`` with the SS libraries instead of writing the netlist. The clock and reset
row holds ``clock_ctrl``, the reset synchronizers, the four unit clock gates and the top level's own
cells.

.. table:: Size by unit, hierarchical synthesis of commit bd85d87

   ==================  ===============  ================  ======  ==========
   Unit                Estimate         Cells             Flops   Area (um2)
   ==================  ===============  ================  ======  ==========
   adc_fifo            2,000            5,027             1,159   701.1
   golay_corr          10,000           17,278            4,745   2,606.7
   diff_prod           4,000            15,366            2,572   2,087.4
   slide_sum (x4)      3,600            7,588             1,660   1,043.5
   power_sum           800              3,934             456     522.7
   preamble_det        5,000            13,750            1,986   1,848.5
   cfo_est             2,000            1,138             141     148.5
   chan_est            9,000 (64 taps)  24,762 (48 taps)  3,420   3,361.3
   timing_est          2,000            7,535             1,325   1,015.7
   chip_buffer         1,500            6,732             1,384   925.5
   derotator           4,000            11,305            470     1,353.9
   despreader          1,500            7,267             357     895.7
   freq_loop           1,200            455               24      54.0
   sync_ctrl, sym_out  1,000            1,244             234     163.4
   apb_regs, reg_cdc   1,500            1,268             280     172.3
   clock and reset     300              127               33      19.0
   Total               49,400           124,776           20,246  16,919.1
   ==================  ===============  ================  ======  ==========

The hierarchical total is 2.2% above the flat synthesis of the same RTL by the same script (122,098
cells, 19,843 flops, 16,525.8 um2), because the flat run removes constants and unused registers
across the units' boundaries. The flow places the flat netlist.

The difference from the estimate lies in the kit's small cells and in the four-lane data path, and
every large unit shares it. Of the cells of the flat synthesis, 19,843 are flops (35% of the cell
area), 11,116 are single inverters, and 18,486 XOR and XNOR cells and 5,292 majority cells form the
adders and products. Every unit takes a whole group of four chips a cycle, so its arithmetic is
built four times, and its adders are mapped as parallel-prefix (Kogge-Stone) structures for the 1.0
GHz clock. The kit's flops have no enable, so every register that holds its value takes a gate ahead
of its D pin. The delay lines of ``golay_corr`` and ``diff_prod`` are flops (4,745 and 2,572 flops
in the two units), and ``chan_est`` has four rotation pipelines of eight products each ahead of its
tap banks.

The layout stages add about 15,500 cells (r17: from 122,478 to 137,970). They are 9,976 buffers of
the clock tree, timing repair, scan enable and ports, 4,621 hold buffers, 826 inverters, 28 clock
gates, 24 tie cells, 4 lockup latches and 13 other cells. Sign-off's size check passes with 122,478
cells against its ceiling of 150,000 (r17), and with 122,098 in r18.

``CHEST_TAPS`` sets only the tap storage of ``chan_est``, four banks of ``CHEST_TAPS`` / 4 taps of
38 bits each (19 a rail), which is 1,824 flops at 48 taps, each flop with its load gate. The lane
pipelines ahead of the banks and ``timing_est``, which takes the taps as a stream, do not depend on
it. From the storage alone, 80 taps would add about 1,200 flops and some 3,000 cells (an estimate
from the RTL, not a synthesis). No value in the range comes near 50,000 cells, so ``CHEST_TAPS``
stays at 48 and the estimate is corrected instead.

8. Scan and Test
================

Scan is full, with eight chains of about equal length ordered by clock domain. A lockup latch
(``DLLx1``) is placed at each domain change, and no chain ends on a synchronizer's first stage.
Reset synchronizers with asynchronous flops are left out. Every unit clock gate's test enable is
``scan_en``. Scan ports stand in the RTL with ``scan_out`` tied low, and the flow stitches them.

9. Verification
===============

The reference model (``model/icefall``) is a function-level, bit-exact statement of sections 1 to
3, written from this specification and not from the RTL. ``model/make_cases.py`` builds
control-PHY packets with fixed seeds through multipath channels, carrier offsets, noise and an AGC
ramp, quantizes them to 8-bit rails and writes them to ``tests/cases`` with the expected sync
reports and soft symbols. The model's own tests cover the Golay pairs, the correlator, the metric
on a clean STF, boundaries, timing, the coarse offset, zero bit errors on every case, and that the
cases stay sensitive to small arithmetic errors.

The top-level testbench checks only at the ports. Its runs are listed below.

.. table:: Testbench runs

   ============== ===================================================================================
   Run            Covers
   ============== ===================================================================================
   workload       six packets back to back, throughput and FIFO figures, report read-back
   rate_switch    both rate switches inside the stream, pause length, no chip lost, scan-mode pause
   reset_core     ``rst_n`` alone mid-packet, register reset values, access in the first cycle after,
                  ``rst_n`` in TRACK at four offsets with every ``sym_clk`` interval 1.0 ns after it
   reset_adc      ``adc_rst_n`` alone mid-packet, FIFO flag, group in the first cycle after, overflow
   reset_apb      ``presetn`` alone during a write at three points of ``pclk``, stream uninterrupted,
                  access in the first cycle, an access held through the reset, an ``ABORT`` held
                  through it with ``presetn`` falling at 13 points from 25 ns before the access to
                  35 ns after, one packet ended
   cfo            offsets of 0, 1.72 and 2.42 MHz with multipath, back-pressure, ``sym_end``, timeout
   back_to_back   packet right after reset, short gaps, noise-only stretch with no report
   stall          stall inside the limit (no overrun) and past it (overrun, symbol withdrawn),
                  ``sym_end`` with symbols queued, waiting and due, and on the limit's symbol
   apb            register map, reserved bits, ``pslverr`` cases, abort, late enable, 239 ``ENABLE``
                  cycles with the ADC streaming, test mode
   adc495         acquire with ``clk_adc`` at 495 MHz, no overflow
   exact          every soft value and sync report against the model, weak and clipping packets
   precursor      non-zero and near-tie timing offsets at several window lengths
   ============== ===================================================================================

The review cases of the design review table map to these runs as that table states. Scan shift
through every chain, the four-state reset simulation and the SLVT share are the project's own
scripts, run on netlists. A check of the clock-tree insertion delay and skew per clock and mode
follows with the first tree.

10. Revision 2: False-Detection Counter
=======================================

Revision 2 adds the ``FALSEDET`` register and reads ``ID`` as 0x1CEF0002 (interface document,
section 5). Firmware sets ``THRESH`` from the rate of false detections, and in revision 1 a
detection that finds no boundary leaves no trace. Release 1.1 made revision 2 as an ECO on release
1.0's routed database. From release 1.2 the counter is part of the RTL and is laid out with the rest
of the block.

10.1 Logic
----------

``sync_ctrl`` exports ``timeout_restart``, the condition of its own timeout branch: ACQUIRE,
``ENABLE`` high, no FIFO reset, no boundary taken, and ``armed`` with ``detect_timeout``. A
16-bit saturating counter in ``apb_regs`` counts it on ``clk_core``, so no new crossing is made.
A write loads the written value, or the value plus one when a restart falls in the write's cycle.
The count joins the read mux at 0x030, which no longer ends with an error. The ID constant lies in
``reg_cdc`` on ``pclk``, beside the APB pins, so its two changed bits are an edit of their own.

10.2 Release 1.1's ECO
----------------------

Release 1.1's ECO script (``flow/eco1/``), its patches (``eco/``) and its sign-off configuration
(``signoff/icefall_sync_eco1.toml``) stay in the repository and run at commit c0f005d, whose RTL is
release 1.0's. They are outside the build and CI from release 1.2 on. Its run record is r23.

==========================================
Icefall-SYNC Interface
==========================================

The block receives chips from the AFE deserializer, is configured over APB3, and sends soft symbols
and reports to the header decoder on a stream clocked by the forwarded core clock. This document
gives what is seen at the ports and registers, fully enough to verify the block from its ports.

1. Ports
========

The ports are listed below by interface. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs
carry 5 fF. Budgets count from the mean clock arrival at the block's registers, and for the stream
and report from ``sym_clk`` at its pin.

.. table:: Ports

   ============== ===== ===== ========= ============================================ =============
   Port           Dir   Width Clock     Function                                     Budget
   ============== ===== ===== ========= ============================================ =============
   clk_fast       in    1               1.0 GHz PLL clock                            southwest
   rst_n          in    1     async     core reset, active low
   clk_adc        in    1               440 MHz deserializer clock                   west
   adc_rst_n      in    1     async     ADC side reset, active low
   adc_data       in    64    clk_adc   four chips, chip k I at 16k+7:16k,           in 1.0 ns
                                        Q at 16k+15:16k+8
   adc_valid      in    1     clk_adc   group valid                                  in 1.0 ns
   pclk           in    1               100 MHz APB clock                            north
   presetn        in    1     async     APB reset, active low
   paddr          in    12    pclk      byte address                                 in 4.0 ns
   psel           in    1     pclk      select                                       in 4.0 ns
   penable        in    1     pclk      enable                                       in 4.0 ns
   pwrite         in    1     pclk      write                                        in 4.0 ns
   pwdata         in    32    pclk      write data                                   in 4.0 ns
   prdata         out   32    pclk      read data                                    out 4.0 ns
   pready         out   1     pclk      ready                                        out 4.0 ns
   pslverr        out   1     pclk      error                                        out 4.0 ns
   sym_clk        out   1               forwarded core clock                         east
   sym_data       out   8     sym_clk   soft symbol, two's complement                50% of period
   sym_valid      out   1     sym_clk   symbol valid                                 50% of period
   sym_ready      in    1     sym_clk   decoder ready                                50% of period
   sym_end        in    1     sym_clk   decoder ends the packet                      50% of period
   rpt_data       out   32    sym_clk   report word                                  50% of period
   rpt_valid      out   1     sym_clk   report valid, one cycle                      50% of period
   scan_clk       in    1               scan clock                                   south
   scan_en        in    1     scan_clk  shift enable                                 40% of period
   scan_mode      in    1     static    test mode                                    40% of period
   scan_in        in    8     scan_clk  chain inputs                                 40% of period
   scan_out       out   8     scan_clk  chain outputs                                40% of period
   ============== ===== ===== ========= ============================================ =============

2. ADC Input
============

A group is taken on each rising ``clk_adc`` edge with ``adc_valid`` high. ``clk_adc`` runs at up to
495 MHz, and ``adc_valid`` may be high in every cycle. Synchronization is specified for chip levels
up to 31 a rail, since the held value of the specification, section 3.3, saturates above. The FIFO holds 16 groups. A group that finds
it full is dropped and counted (register ``OVF``). While either ``adc_rst_n`` or ``rst_n`` is
asserted, groups are dropped without being counted. The write side leaves reset two ``clk_adc``
cycles after ``adc_rst_n`` rises (four after ``rst_n``), so groups offered in those cycles are
dropped too, uncounted, and the first group after them is taken.

3. Symbol Stream
================

The stream and the report are launched by the core clock and forwarded on ``sym_clk``, whose period
is 1.0 ns in acquire and 2.0 ns in track and changes within a packet. The receiver samples on the
rising edge of ``sym_clk``.

A symbol is transferred on a rising edge with ``sym_valid`` and ``sym_ready`` both high.
``sym_data`` is the soft value of one header or data symbol. A positive value is a zero bit, and the
magnitude is the confidence. While ``sym_valid`` is high and ``sym_ready`` low, ``sym_data`` is held.
The one exception is the end of a packet (``sym_end``, an overrun, an abort or a FIFO fault), where
a waiting symbol is withdrawn: ``sym_valid`` falls without a transfer, and the status report
follows.

``sym_end`` high on a rising edge of ``sym_clk`` while a packet is in SYNC or TRACK ends the packet.
Symbols not yet transferred are discarded. Outside a packet ``sym_end`` is ignored.

3.1 Longest stall
-----------------

Replay reads one group a core cycle in track (500 M groups/s) and the history is written at the
chip rate (440 M groups/s), so replay catches up with the live stream and then trails it. When
``sym_ready`` is held low, the history writer gains on the replay pointer. The packet ends with the
overrun flag when the writer comes within 16 groups of a full history, that is when it is 1,008
groups ahead of the next group replay needs.

Once replay has caught up, it trails the writer by at most 16 groups, so a stall of up to 992
groups (2.25 us at 440 M groups/s) never causes an overrun. Before catch-up the allowed stall is
shorter by the replay lag, which is at most 200 groups at the first symbol (a stall of at least
808 groups, 1.83 us, is always safe). After ``sym_ready`` falls, replay goes on until the 8-symbol
output FIFO is full, up to 64 more groups, so a stall of 1,100 groups (2.5 us) or more always ends
the packet with an overrun.

4. Reports
==========

Two reports are sent for each synchronized packet, each as one ``rpt_valid`` cycle with the word on
``rpt_data``. ``rpt_data`` holds the last word until the next report. The sync report is sent when
timing is known, before the packet's first symbol. The status report is sent at the end of every
packet, after the packet's last symbol transfer, and after ``sym_valid`` has fallen. A packet that
ends before timing is known sends only a status report.

.. table:: Sync report (bit 31 = 0)

   ====== ============ ====================================================================
   Bits   Field        Meaning
   ====== ============ ====================================================================
   31     kind         0
   30:24  lag          chip position of the peak modulo 128, counted from the first group
                       taken after the last ``rst_n`` or ``adc_rst_n``, groups drained in
                       IDLE included
   23:16  timing       finger offset from the boundary, signed chips
   15:0   cfo          carrier phase per 128 chips, 65,536 to the turn
   ====== ============ ====================================================================

.. table:: Status report (bit 31 = 1)

   ====== ============ ====================================================================
   Bits   Field        Meaning
   ====== ============ ====================================================================
   31     kind         1
   30     end          ended by ``sym_end``
   29     abort        ended by an APB abort
   28     limit        symbol limit reached
   27     overrun      history overrun under back-pressure
   26     fifo         FIFO fault: ADC-side reset or a dropped group
   25:16  reserved     0
   15:0   symbols      symbols transferred in the packet
   ====== ============ ====================================================================

Every cause present in the ending cycle is flagged, so ``sym_end`` in the cycle of an overrun sets
both bits 30 and 27. The carrier offset in Hz is cfo x 1.76e9 / (128 x 65,536), taken as signed.

5. Registers
============

The registers are 32 bits wide on APB3, at word-aligned byte addresses. All but ``ID`` are in the
core. A core register access takes several ``pclk`` cycles (``pready`` low until it completes).
Reserved bits read 0. A write to a read-only register completes without ``pslverr`` and changes
nothing. An access to an unlisted address, and any access to a core register while the core is in
reset, completes with ``pslverr`` high, writes nothing and reads 0.

.. table:: Register map

   ======= ========= ==== ============ ===============================================================
   Address Name      Type Reset        Fields
   ======= ========= ==== ============ ===============================================================
   0x000   ID        RO   0x1CEF0002   block identity, answered even while the core is in reset;
                                       the low half is the revision (0x1CEF0001 in revision 1)
   0x004   CTRL      RW   0            bit 0 ENABLE; bit 1 ABORT (write 1 ends the packet, reads 0)
   0x008   STATUS    RO   0            bits 2:0 state (section 3.14 of the specification);
                                       bit 3 track rate requested
   0x00C   THRESH    RW   0x0008       bits 15:0 metric threshold, 8 fraction bits
   0x010   AGC       RW   0            bits 9:0 groups zeroed after a power rise (0: no window)
   0x014   TIMING    RW   8            bits 4:0 timing window in taps (1 to 16)
   0x018   SYMLIMIT  RW   0            bits 15:0 symbols per packet (0: no limit)
   0x01C   LOOP      RW   0x0D06       bits 3:0 LOOP_SHIFT; bits 11:8 SOFT_SHIFT
   0x020   SYNCRPT   RO   0            last sync report
   0x024   ENDRPT    RO   0            last status report
   0x028   OVF       RW   0            bits 15:0 dropped groups, saturating; a write clears it
   0x02C   PACKETS   RO   0            bits 15:0 packets synchronized, wrapping
   0x030   FALSEDET  RW   0            bits 15:0 timeout restarts, saturating at 65,535; a write
                                       loads the count (0 clears it). From revision 2
   ======= ========= ==== ============ ===============================================================

The block's revision is the low half of ``ID``. Revision 1 (release 1.0) reads ``ID`` as 0x1CEF0001
and has no ``FALSEDET``, so an access to 0x030 completes with ``pslverr`` there. Revision 2
(releases 1.1 and 1.2) reads ``ID`` as 0x1CEF0002, and the table above holds for it.

``FALSEDET`` counts the sequencer's timeout restarts, so firmware can set ``THRESH`` from the rate
of false detections. A timeout restart is counted in a core cycle in which the sequencer is in
ACQUIRE, ``ENABLE`` reads high, no FIFO reset is asserted, no frame boundary is found, and the
search is armed and its flip search ends without a boundary (``detect_timeout``). Exactly these
cycles restart acquisition for a timeout. The count saturates at 65,535, and a core reset clears it.

5.1 Requests that meet
----------------------

- A write of ``OVF`` in the same core cycle as a dropped group leaves ``OVF`` at 1: the clear is
  applied first and the drop is still counted.
- A read of ``SYNCRPT`` or ``ENDRPT`` in the core cycle in which a new report lands returns the old
  word. A read never returns a mix of two reports.
- A write of ``CTRL`` with ``ABORT`` in the cycle where the packet ends for another cause sets the
  abort flag in that packet's status report too. An abort outside a packet does nothing.
- Writing ``ENABLE`` low ends a packet in progress as an abort does, and the sequencer then stays in
  IDLE.
- Configuration registers (``THRESH``, ``AGC``, ``TIMING``, ``SYMLIMIT``, ``LOOP``) may be written at
  any time. A write takes effect from the next group the unit processes.
- A write of ``FALSEDET`` in the core cycle of a timeout restart loads the written value plus one,
  saturating at 65,535, so the restart is still counted. A write of 0xFFFF then leaves 65,535.
- A write of ``CTRL`` with ``ENABLE`` low takes effect in the next core cycle. A timeout in that
  cycle or later finds ``ENABLE`` low, the sequencer goes to IDLE, and the timeout is not counted.
  A timeout in the write's own cycle restarts acquisition and is counted.
- A timeout in a cycle with a FIFO reset (``adc_rst_n`` asserted, seen in the core) restarts
  acquisition for the FIFO reset and is not counted.

6. Resets
=========

No port accepts a transfer while the logic behind it is in reset.

.. table:: Behaviour at each reset

   ============= ===================================================================================
   Reset         Seen at the ports
   ============= ===================================================================================
   ``rst_n``     ``sym_valid`` and ``rpt_valid`` low, ``rpt_data`` 0 within 4 ``clk_fast`` cycles
                 of assertion. ADC groups are dropped. APB accesses to core registers complete with
                 ``pslverr``; ``ID`` still reads. After release, the first APB access may be made in
                 the first ``pclk`` cycle and completes once the core's reset has ended (about 4
                 ``clk_fast`` cycles).
   ``adc_rst_n`` ADC groups dropped; a packet in progress ends with the FIFO flag in its status
                 report; the stream and APB run on. Groups offered in the first two ``clk_adc`` cycles
                 after release are dropped uncounted, and later ones are taken.
   ``presetn``   Takes effect on the third rising ``pclk`` edge after it falls, and an access that
                 completes by that edge has happened once. From then on ``pslverr`` is low and
                 ``pready`` low in an access phase, so no transfer completes. ``pready`` on an idle
                 bus is free. An access held through the reset completes after release, no later
                 than an access started in the first ``pclk`` cycle after it (7 extra wait states
                 counted from the release), with ``pslverr`` if its setup phase came before the
                 reset took effect (it has then happened once or not at all), and otherwise
                 normally, performed then, once. An access cut by the reset and not held has
                 happened once or not at all. An access started in the first ``pclk`` cycle after
                 release completes normally, with up to 6 extra wait states. The core and the stream
                 run on.
   ============= ===================================================================================

7. Test Mode
============

``scan_mode`` is static in operation and high only on the tester. With it high, the core clock and
``sym_clk`` follow ``scan_clk``, the ``clk_fast`` and slow paths are blocked, and every reset acts
straight from its pin, without the synchronizer's delay. ``scan_en`` high opens every unit clock
gate and selects the scan path of every scan flop. The chains and ``scan_out`` exist only in the
netlist after scan insertion, so in the RTL ``scan_out`` reads 0.

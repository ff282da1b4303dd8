==========================================
Icefall-SYNC Integration Notes
==========================================

Icefall-SYNC goes to chip integration as a hard block, ``icefall_sync``, placed twice, once in each
receive chain. Each instance takes the chips of its own AFE deserializer, is configured over its
own APB3 port and sends soft symbols and reports to its header decoder on a stream clocked by its
forwarded core clock, ``sym_clk``. The block is one flat level in ASAP7, signed off at SS (0.63 V,
100 C) for a 1.0 GHz core clock with hold also closed at FF, in the modes ``acquire``, ``track``
and ``shift``. Its ports and registers are specified in the interface document (doc/interface.rst)
and its design in the specification (doc/plan.rst).

A figure measured on a layout names the run that made it. The timing, clock, model and hand-off
figures of release 1.0 are those of run r20 (runs/r20_release.rst), the clean build and release
sign-off of release 1.0 (commit 445aef3, section 11). The pin, supply, power, stream, exception,
crossing and SRAM figures are those of run r22 (runs/r22_second_build.rst), the second clean build
of release 1.0, whose sign-off slack and hand-off views equal r20's. Release 1.1's figures name run
r23 (runs/r23_eco1.rst, section 12), release 1.2's run r30 (runs/r30_release12.rst, section
13), and release 1.3's run r31 (runs/r31_release13.rst, section 14). The bench figures of the rate switch name
their own run, and figures without a run are design values of the flow's settings and
constraints.

1. Outline and Orientation
==========================

1.1 Outline
-----------

The outline is a 3:2 rectangle that the floorplan script (flow/floorplan.tcl) sizes for 53% starting
utilization of the synthesized cells and the twelve SRAMs. It was fixed at RTL freeze, and the
specification's locked limits hold the die area to at most 41,403 um2. Coordinates in these notes
count from the die's southwest corner in R0. The outline is given below.

.. table:: Outline

   ==============  ========================================================================
   Item            Value
   ==============  ========================================================================
   Die             248.13 x 166.86 um (41,403 um2)
   Core            243.81 x 162.54 um, 2.16 um inside the die on every side
   Sites           4,595 of 0.054 um across the die, the core starting at site 40
   Rows            618 of 0.27 um up the die, 602 of them in the core, starting at row 8
   Signal layers   M2 to M7, with the pins on M4 and M5
   Power layers    M1 and M2 rails, M5 straps, M8 and M9 mesh, pins on M9
   ==============  ========================================================================

The block uses every layer from M1 to M8 over its whole core, and its M9 supply stripes run
across it. The LEF abstract covers M1 to M8 whole and leaves M9 open between the stripes, so that
the chip's M9 straps can land on the supply pins; the chip must keep its own signal wires off
the block's M9. The die is a whole number of sites and rows, so an instance placed on the chip's site and row
grid keeps its rows on that grid in R0 and in MY.

1.2 Orientation
---------------

The two instances are the same layout. One is placed in R0 and the other in R0 or MY (FN in DEF),
as the chip plan needs. The orientations are listed below with the reason for each.

.. table:: Orientations

   ========================  =======  ==========================================================
   Orientation               Allowed  Reason
   ========================  =======  ==========================================================
   R0                        yes      The orientation of the sign-off. The clock corner is at
                                      the southwest, beside the PLL, with the ADC bus west,
                                      stream and report east, APB north and scan south.
   MY                        yes      Mirrored about the vertical axis. The clock corner moves
                                      to the southeast, the ADC bus to the east edge and the
                                      stream and report to the west edge, while APB stays north
                                      and scan south. The M9 stripes stay vertical at their
                                      pitch, and every SRAM stays in one of its legal
                                      orientations (R0, MY, MX, R180).
   MX, R180                  no       The clock corner moves to the north edge, away from the
                                      PLL beside the block's south side, and APB to the south
                                      edge, which breaks the chip's edge plan.
   R90, R270, MXR90, MYR90   no       The rows would run up the chip and every pin would lie
                                      across its layer's direction. The SRAMs, whose pins lie on
                                      one side edge on M4, would turn to an orientation that the
                                      kit's macros do not allow.
   ========================  =======  ==========================================================

In MY a pin on the north or south edge moves from x to 248.13 - x, and a pin on the west or east
edge keeps its y. The M9 stripes keep their 8.64 um pitch, but the first stripe from the
instance's west edge is VDD at 6.21 um instead of VSS at 4.32 um (section 3.1). Where the chip's
grid continues the block's stripes, the origin of the MY instance therefore lies 2.43 um (45
sites), modulo 8.64 um, east of the grid phase of the R0 instance.

2. Pins
=======

2.1 Pin edges
-------------

The ports are placed on the die edge by interface, on M4 on the west and east edges and on M5 on
the north and south edges, at least 0.288 um apart. Each interface has a share of its edge,
counted from the edge's west or south end (``pin_region`` in flow/settings.tcl), and the pin
placer chooses the positions inside it. The clock, the core reset and the scan clock are placed by
the floorplan script on the routing track nearest their target, each 0.024 x 0.24 um. The edges,
the regions and the positions of r22 are listed below.

.. table:: Pin edges, r22 positions

   ==============  ==============================  ===========  ====================  ============
   Interface       Ports                           Edge, layer  Region (um)           r22 (um)
   ==============  ==============================  ===========  ====================  ============
   Clock           clk_fast                        south, M5    track nearest x =     x 3.18
                                                                3.16 (core edge +
                                                                1.0)
   Core reset      rst_n                           west, M4     track nearest y =     y 3.18
                                                                3.16
   ADC             clk_adc, adc_rst_n,             west, M4     y 50.06 to 116.80     y 73.88 to
                   adc_data[63:0], adc_valid                    (0.30 to 0.70)        92.89
   APB             pclk, presetn, paddr[11:0],     north, M5    x 12.41 to 99.25      x 75.61 to
                   psel, penable, pwrite,                       (0.05 to 0.40)        99.23
                   pwdata[31:0], prdata[31:0],
                   pready, pslverr
   Stream, report  sym_clk, sym_data[7:0],         east, M4     y 50.06 to 116.80     y 77.05 to
                   sym_valid, sym_ready, sym_end,               (0.30 to 0.70)        89.72
                   rpt_data[31:0], rpt_valid
   Scan            scan_en, scan_mode,             south, M5    x 4.96 to 74.44       x 5.05 to
                   scan_in[7:0], scan_out[7:0]                  (0.02 to 0.30)        74.17
   Scan clock      scan_clk                        south, M5    track nearest x =     x 4.956
                                                                4.96
   ==============  ==============================  ===========  ====================  ============

The r22 positions are those of r22's final database, the second clean build of release 1.0, as
scripts/layout_facts.tcl lists them; they equal r18's, and release 1.1's database (r23) has the
same. The floorplan places ``clk_fast``, ``rst_n``
and ``scan_clk`` on the tracks nearest their targets, and no later stage moves a pin.

2.2 Spacing and halo
--------------------

The block needs no placement halo of its own. Apart from the signal pins, every shape stays inside
the die edge. The cells lie in the core, 2.16 um in, the M9 pins end 2.15 um above the south edge
and at least 2.10 um below the north edge, and the M8 stripes run from x = 3.52 to 238.40 um for VSS
and from 7.84 to 242.72 um for VDD (r22's final database, scripts/layout_facts.tcl; r23's the
same). Another block or the chip's cells may
therefore come up to the die edge wherever there is no pin.

In front of each pin region the chip must leave its router room to reach every pin along the pin's
layer, M4 on the west and east edges and M5 on the north and south edges. The port budgets assume
that each input is driven by a cell of the strength of ``BUFx4_ASAP7_75t_R`` and that each output
carries at most 5 fF (section 6.2), so the chip's first cell on each port must sit close to its
pin. The two instances can face each other across a channel that holds the PLL, the MY instance
to the west and the R0 instance to the east, so that both clock corners lie beside it. Both
instances have the same insertion delay (section 4.2), so the chip's two ``clk_fast`` routes from
the PLL should match.

3. Power
========

3.1 Pins and grid
-----------------

The block has one supply, VDD, with its ground, VSS, both as pins on M9 (flow/power_grid.tcl).
Each net has 28 vertical stripes that run the height of the core, and the chip's grid connects to
them from above or continues them across the north and south edges. The layers of the grid are
listed below.

.. table:: Power grid

   =======  ==========================  ==========  ==============  ==========================
   Layer    Use                         Width (um)  Pitch (um)      Direction, extent
   =======  ==========================  ==========  ==============  ==========================
   M9       VDD and VSS pins, 28        1.6         8.64 a net,     vertical, y 2.15 to 164.76
            stripes each                            nets 4.32       (VDD) or 164.71 (VSS)
                                                    apart
   M8       mesh, 19 stripes each       1.2         8.64 a net      horizontal, x 3.52 to
                                                                    238.40 (VSS) or 7.84 to
                                                                    242.72 (VDD)
   M5       straps from the rails       0.12        8.64 a net      vertical, over the core
   M5       SRAM straps, joined to the  0.216       4.32 a net      vertical, over each SRAM
            SRAMs' M4 supply pins
   M1, M2   rails along every row       0.018       0.54 a net      horizontal
   =======  ==========================  ==========  ==============  ==========================

In R0 the centres of the M9 stripes lie at x = 4.32 + 8.64 k um for VSS and x = 8.64 + 8.64 k um
for VDD, with k from 0 to 27 (r22's final database, scripts/layout_facts.tcl; r23's the same).
In MY they lie at x = 10.53 + 8.64 k um for VSS and x = 6.21 + 8.64 k um for VDD.

3.2 IR drop
-----------

Static IR drop is held to 3% of the supply on each rail (the specification's limit). Sign-off's
analysis takes ideal supplies at the block's M9 pins, the activity of the workload run at TT, and
an assumed power for each SRAM, because the kit's SRAM views carry none. The assumed power is
2.0 mW for each 256-word macro and 0.5 mW for each 32x46 macro, as the requirements state, held in
the ``[power]`` table of signoff/icefall_sync.limits.toml for the three macros that the sign-off
configuration's ``[[macro]]`` entries name.

.. table:: Assumed SRAM power

   ================  ======  =======  =======
   Macro             Count   Each     Total
   ================  ======  =======  =======
   fakeram7_256x32   4       2.0 mW   8.0 mW
   fakeram_256x64    4       2.0 mW   8.0 mW
   fakeram_32x46     4       0.5 mW   2.0 mW
   ================  ======  =======  =======

The results of r22's sign-off run (the whole record run of release 1.0) are given below, with
r18's beside them. They rest on the assumed SRAM power and are estimates.

.. table:: Power and IR drop, r22 and r18 sign-off

   ======================  ==========================================  ==========================================
   Figure                  r22                                         r18
   ======================  ==========================================  ==========================================
   Power at TT, workload   91.0 mW                                     91.4 mW, of which 46.2 mW in the SRAMs
   IR drop, VDD            1.56% (10.9 mV) at clk_fast_port_buf        2.25% (15.7 mV) at
                                                                       clkbuf_4_5__f_clk_front_t7
   IR drop, VSS            1.42% (9.97 mV) at                          1.83% (12.8 mV) at
                           clkbuf_0_clk_acquire_t13                    clkbuf_0_clk_front_t13
   ======================  ==========================================  ==========================================

r22's run reports the block's total only; the SRAMs' share was not read again.

The drop of the chip's grid up to the block's pins adds to the block's own, so the chip's grid to
each instance must stay within what the chip's budget leaves after the block's drop (1.56% in
r22, with ideal supplies at the pins).

4. Clocks and Resets
====================

4.1 Clocks
----------

The clocks of each mode are listed below with their source and period. Setup uncertainty is 3% of
each period and hold uncertainty 10 ps.

.. table:: Clocks and periods

   =========  ==============================  ============  ============  ====================
   Clock      Source                          acquire       track         shift
   =========  ==============================  ============  ============  ====================
   clk_fast   port, PHY PLL                   1.0 ns        1.0 ns        10.0 ns, reaches
                                                                          only the divider
                                                                          gate
   clk_slow   divider gate output, edges 1,   2.0 ns        2.0 ns        none
              2 and 5 of clk_fast
   clk_core   core OR output                  1.0 ns, from  2.0 ns, from  10.0 ns, from
              (u_clock_ctrl.u_core_or)        clk_fast      clk_slow      scan_clk
   sym_clk    port sym_clk, clk_core          1.0 ns        2.0 ns        10.0 ns
              forwarded
   clk_adc    port, deserializer,             2.02 ns       2.02 ns       10.0 ns, from the
              asynchronous                                                tester
   pclk       port, asynchronous              10.0 ns       10.0 ns       10.0 ns, from the
                                                                          tester
   scan_clk   port, test pin                  none          none          10.0 ns
   =========  ==============================  ============  ============  ====================

``clk_adc`` is timed at 2.02 ns (495 MHz), the fastest rate that the interface document allows.
Its setup uncertainty is 68.2 ps, 3% of the 440 MHz period that the requirements name.

4.2 Insertion delay
-------------------

The clock report (scripts/clock_report.tcl, ``make clock-report`` on the final database with its
extracted parasitics) gives, for each clock, mode and corner, the number of leaves and the mean and
largest insertion delay from the clock's port, with the skew. A leaf belongs to the most derived
clock that reaches it, so ``clk_fast`` and ``clk_slow`` count only the flops of the clock control
(and, for ``clk_fast``, a lockup latch of chain 7), and ``sym_clk`` has no leaves. The targets are
420 ps for ``clk_core`` leaves, 350 ps for every other leaf, and 80 ps of skew per clock in acquire
and track. The figures of r20's final database (the release, section 11) are listed below, in ps,
for balancing at chip level.

.. table:: Insertion delay and skew, r20 (extracted), ps

   ========  ==============  ======  =======  ======  =======  =======  ======  =======
   Clock     Modes           Leaves  SS mean  SS max  SS skew  FF mean  FF max  FF skew
   ========  ==============  ======  =======  ======  =======  =======  ======  =======
   clk_core  acquire         18,697  314.5    357.4   53.6     221.9    258.5   45.2
   clk_core  track           18,697  335.6    380.5   53.6     234.3    272.0   45.2
   clk_core  shift           18,697  314.0    356.5   53.6     221.1    257.5   45.2
   clk_adc   all             1,067   99.6     113.7   60.1     65.3     76.8    42.4
   pclk      all             79      56.1     64.8    23.7     36.8     43.0    17.0
   clk_fast  acquire, track  11      118.1    145.9   19.3     76.3     95.1    13.8
   clk_slow  acquire, track  5       104.1    114.0   0.1      65.1     71.0    0.2
   scan_clk  shift           16      101.8    134.6   46.7     64.6     87.7    32.7
   ========  ==============  ======  =======  ======  =======  =======  ======  =======

Every figure is within its target. The ``clk_core`` skew was over its 80 ps target in r18 (83.2
ps, one early ungated leaf) and r19 (86.6 ps): in r19 the lockup latch ``scan_lockup_7_0``, which
opens on the falling edge, stayed on its leaf net, where the fall arrives 45 ps after the rise at
SS (22 ps of it in the core clock's OR3), because the placement stage had resized it and the tree
stage knew lockup latches by their stitched master. The tree stage now knows them by name and kind
(commit e7f0a7e) and lifts it two levels up its tree, as the others.

The mean is the block's clock latency at each port for chip timing, because the ADC and APB budgets
count from the mean arrival of ``clk_adc`` and ``pclk`` at the registers (section 6.2). The
deserializer's launch and the APB master therefore see the block as a load whose clock arrives
99.6 ps (``clk_adc``) and 56.1 ps (``pclk``) after its port at SS in r20. Both instances are
built from one database and present the same figures. The delay from ``clk_fast`` to the
``sym_clk`` pin is not in the clock report, and it is given by the Liberty models' arc from
``clk_fast`` to ``sym_clk`` (section 9).

4.3 Forwarded clock
-------------------

``sym_clk`` is the core clock forwarded to the header decoder. A clock buffer (``u_sym_clk_buf``)
takes it from a branch of the core tree beside the stream registers, and every mode's SDC creates
it as a generated clock on the port, divided by one from the core OR output. Its period follows
the core clock, 1.0 ns in acquire and 2.0 ns in track, and changes within a packet (section 4.5).
In scan mode it follows ``scan_clk``. It runs whenever ``clk_fast`` runs and ``scan_mode`` is low,
and stops only during a rate switch.

The stream and report outputs (``sym_data``, ``sym_valid``, ``rpt_data``, ``rpt_valid``) are
launched by ``clk_core`` and timed against ``sym_clk`` at the block's pins
(flow/constraints/functional.sdc). Each output changes no earlier than the rising edge of
``sym_clk`` at its pin and no later than half a core period after it (output delay 0 minimum and
50% of the period maximum). ``sym_clk`` itself is held to the same window against the mean arrival
of the core clock at the registers. The inputs ``sym_ready`` and ``sym_end`` must reach the
block's pins no later than half a core period after the rising edge of ``sym_clk`` at its pin,
and must not change before that edge.

The header decoder captures the stream and the reports on the rising edge of ``sym_clk`` and
launches ``sym_ready`` and ``sym_end`` from the same edge. At the block's pins the data are stable
over the second half of each period and through the capturing edge. The chip keeps that window by
routing ``sym_clk`` and the 42 stream and report outputs as one group with matched delays, and by
keeping the delay of ``sym_clk`` to the decoder plus the decoder's launch back to the block within
half a core period (500 ps in acquire). The decoder must take a ``sym_clk`` whose period changes
between 1.0 and 2.0 ns and which pauses at a rate switch, so it must not build a clock of its own
from ``sym_clk``. The stream figures of r22's sign-off are given below.

.. table:: Stream ports against sym_clk, r22 sign-off, ps

   ======================  =================  ==================  ========================================
   Figure                  acquire            track               Path
   ======================  =================  ==================  ========================================
   Output setup, SS        +132.2             +602.2              u_sym_out.rpt_data[13] to rpt_data[13]
   Output setup, FF        +282.8             +752.8              u_sync_ctrl.flush to sym_valid
   Output hold, SS         +73.1              +73.1               u_sym_out.rpt_valid to rpt_valid
   Output hold, FF         +27.5              +27.5               u_sym_out.rpt_valid to rpt_valid
   Port-register skew, SS  29.0 (at most 50)  29.0 (at most 100)  149 clk_core port registers, against
                                                                  their mean
   ======================  =================  ==================  ========================================

In acquire at TT and FF the worst setup path of the whole block starts at ``sym_ready`` (to
``u_sync_ctrl.sync_report[10]``, +151.6 ps at TT, and to ``sync_report[12]``, +197.1 ps at FF, in
r22).

4.4 Resets
----------

The block has one reset for each clock domain, each active low, asserted asynchronously and
released through a synchronizer in every domain that it enters. Where a reset enters logic that
keeps running, two more flops follow the synchronizer, so that the assertion is synchronous as
well. The resets are listed below.

.. table:: Resets

   ==========  ======================================  ==============================================
   Reset       Logic in reset                          Seen at the ports
   ==========  ======================================  ==============================================
   rst_n       core, clock control, FIFO read side     sym_valid and rpt_valid low within 4 clk_fast
                                                       cycles, ADC groups dropped, APB accesses to
                                                       core registers answered with pslverr
   adc_rst_n   FIFO write side and read side           ADC groups dropped, a packet in progress ends
                                                       with the FIFO flag, the stream and APB run on
   presetn     APB side                                takes effect on the third rising pclk edge
                                                       after it falls, and an access that completes
                                                       by that edge has happened once. From then on
                                                       pslverr is low and pready low in an access
                                                       phase, so no transfer completes. pready on an
                                                       idle bus is free. A held access completes
                                                       after release, with pslverr if its setup
                                                       phase came before the reset took effect (it
                                                       has then happened once or not at all). The
                                                       core and the stream run on.
   ==========  ======================================  ==============================================

Each reset may be asserted and released alone and in any order (interface document, section 6).
Most flops are reset synchronously, because the kit's scan flops have no asynchronous reset, so
each reset's clock must run while it is asserted. Under ``rst_n`` the clock control opens the fast
gate, so the core clock and ``sym_clk`` run at 1.0 GHz through the reset, and at 1.0 GHz after it
until a packet requests track. ``presetn`` reaches every APB-side flop on one ``pclk`` edge, the
third rising edge after it falls.

At power-up the bench asserts all three resets together with every clock running, holds them for
100 ns and releases them together, and that is the sequence to use. After the release the ADC side
drops the groups of the first two ``clk_adc`` cycles after ``adc_rst_n`` rises (four after
``rst_n``). An APB access may start in the first ``pclk`` cycle after ``presetn`` rises (it
completes with up to 6 extra wait states), and an
access to a core register completes once the core's reset has ended, about 4 ``clk_fast`` cycles
after ``rst_n`` rises. The registers are then written and ``ENABLE`` (``CTRL`` bit 0) is set last.
With ``scan_mode`` high each reset acts straight from its pin.

4.5 Rate switch
---------------

The core runs at 1.0 GHz from ``clk_fast`` in acquire and at 500 MHz from the divided clock in
track. It requests track at the frame boundary and acquire again at the end of the packet, and the
clock control switches inside the packet stream with a break-before-make pair of clock gates. A
switch completes within 11 ``clk_fast`` cycles of the request reaching the control flops
(specification, section 4.1, against the 16 cycles required) and stops the core clock, and with it
``sym_clk``, for at least two ``clk_fast`` periods. A request withdrawn before the switch completes
may stop the core clock without changing its rate. The ADC FIFO absorbs the pause, and since both
rates take 500 M groups/s against 440 M groups/s arriving, it drains again. The longest pauses,
measured by the bench on the RTL in run r11, are listed below.

.. table:: Clock pause at a rate switch, bench test=rate_switch (r11)

   =================  ========================  =============
   Switch             Longest sym_clk interval  Clock stopped
   =================  ========================  =============
   acquire to track   8 ns                      7.5 ns
   track to acquire   4 ns                      3.5 ns
   =================  ========================  =============

The same bench run passes on the synthesized and the final netlist in r18's gate-level simulation,
from three random starts and from all ones, with no chip lost or repeated and no FIFO overflow.

5. Test
=======

5.1 Scan chains
---------------

Scan is full, with eight chains stitched after global placement by clock domain and by location
(flow/scan_stitch.tcl). Every flop is a scan flop except the 14 reset-synchronizer flops with
asynchronous clear. Chain 7 holds every domain other than the core, with a lockup latch
(``DLLx1``) at each change of domain, and no chain ends on a synchronizer's first stage. Each scan
flop passes its inverted output down the chain, so a chain of an odd number of flops inverts its
data. The chains of r18 are listed below.

.. table:: Scan chains, r18 and r20

   =======  ========================  ==========  ==============  ==========================  =========
   Chain    Ports                     Flops       Lockup latches  Domains                     scan_out
   =======  ========================  ==========  ==============  ==========================  =========
   0 to 6   scan_in[n], scan_out[n]   2,479 each  0               core                        inverted
   7        scan_in[7], scan_out[7]   2,476       4               core, adc, apb, fast, slow  true
   =======  ========================  ==========  ==============  ==========================  =========

The scan shift simulation (scripts/scan_shift.sh) passes through all eight chains of r18's and
r20's final netlists.

5.2 Scan protocol
-----------------

``scan_mode`` is static. It is held high for the whole test and low in operation. With it high,
the core clock and ``sym_clk`` follow ``scan_clk`` through the third input of the core clock's OR,
both rate gates are held shut, the clock-control flops take ``scan_clk``, and every reset acts
straight from its pin. The ADC and APB registers have no scan mux, so the tester drives
``clk_adc`` and ``pclk`` with the scan clock's waveform. ``clk_fast`` then reaches only the
divider gate, and it may be driven alike or held low (the scan shift simulation holds it low).
Each ``scan_out`` is gated by ``scan_mode`` and reads 0 in operation.

``scan_en`` high selects the scan path of every scan flop and opens every unit clock gate, which
shifts the chains, with ``scan_clk``, ``clk_adc`` and ``pclk`` pulsed together. ``scan_en`` low
with ``scan_mode`` high gives capture cycles, in which the tester pulses ``scan_clk``, ``clk_adc``
and ``pclk`` each in a tester cycle of its own and never two together. The crossings between their
domains carry no hold check (section 6.3), and the core clock reaches its registers up to 0.26 ns
later than the other two reach theirs (r20's shift SDC at SS: ``clk_core`` 314.0 ps after its
port, ``clk_adc`` 99.6 ps, ``pclk`` 56.1 ps), so a capture cycle with one pulse on all three would
race on those paths. The shift mode leaves ``scan_en`` free, so shift and capture are both timed at the
scan period of 10 ns. The
resets are held high during the test, since in scan mode they are data at the flops. The scan
ports are listed below with their budgets in shift, which count from the mean arrival of the core
clock at the registers (flow/constraints/shift_ports.sdc).

.. table:: Scan ports

   =========================  ====  ==================================  ==================
   Port                       Dir   Function                            Budget in shift
   =========================  ====  ==================================  ==================
   scan_clk                   in    scan clock, 100 MHz                 period 10.0 ns
   scan_mode                  in    test mode, static                   input 0 to 4.0 ns
   scan_en                    in    shift enable                        input 0 to 4.0 ns
   scan_in[7:0]               in    chain inputs                        input 0 to 4.0 ns
   scan_out[7:0]              out   chain outputs, gated by scan_mode   output 0 to 4.0 ns
   rst_n, adc_rst_n, presetn  in    resets, taken as data               input 0 to 4.0 ns
   =========================  ====  ==================================  ==================

In r22's sign-off, shift has +347.3 ps of setup slack at SS and +2.2 ps of hold slack at FF.

6. Constraints
==============

6.1 Files by mode
-----------------

Each mode reads four files in the order below (``mode_sdc`` in flow/settings.tcl and the
``[[mode]]`` entries of signoff/icefall_sync.toml). The hand-off SDC of a mode,
``icefall_sync_<mode>.sdc``, carries the constraints of that mode's files.

.. table:: Constraint files

   ========  ====================================  ========================================
   Mode      Files (flow/constraints/)             Clocks
   ========  ====================================  ========================================
   acquire   acquire.sdc, common.sdc,              clk_fast, clk_slow, clk_core from
             functional.sdc, crossings.sdc         clk_fast, sym_clk, clk_adc, pclk
   track     track.sdc, common.sdc,                clk_fast, clk_slow, clk_core from
             functional.sdc, crossings.sdc         clk_slow, sym_clk, clk_adc, pclk
   shift     shift.sdc, common.sdc,                scan_clk, clk_core from scan_clk,
             shift_ports.sdc, crossings.sdc        sym_clk, clk_fast, clk_adc, pclk
   ========  ====================================  ========================================

6.2 Port budgets
----------------

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF. Delays are derated by 5% early
and late, and the SRAMs' cell delays by 10%, since their views are typical only. The budgets of
each interface are listed below as the minimum and maximum delay outside the block.

.. table:: Port budgets

   =========  ======================  ==============  ================  ================  ================
   Interface  Ports                   Against         acquire           track             shift
   =========  ======================  ==============  ================  ================  ================
   ADC        adc_data, adc_valid     mean clk_adc    input 0 to 1.0    input 0 to 1.0    input 0 to 4.0
                                      arrival         ns                ns                ns
   APB        paddr, psel, penable,   mean pclk       0 to 4.0 ns       0 to 4.0 ns       0 to 4.0 ns
              pwrite, pwdata,         arrival
              prdata, pready,
              pslverr
   Stream     sym_data, sym_valid,    sym_clk at its  0 to 500 ps       0 to 1,000 ps     0 to 4.0 ns
              rpt_data, rpt_valid,    pin
              sym_ready, sym_end
   sym_clk    sym_clk                 mean clk_core   output 0 to 500   output 0 to       output 0 to 4.0
                                      arrival         ps                1,000 ps          ns
   Scan       scan_in, scan_en,       mean clk_core   0 to 400 ps,      0 to 800 ps,      0 to 4.0 ns
              scan_mode, scan_out     arrival         scan_mode and     scan_mode and
                                                      scan_en held at   scan_en held at
                                                      0                 0
   Resets     rst_n, adc_rst_n,       synchronizer    at most 1.0 ns,   at most 1.0 ns,   input 0 to 4.0
              presetn                 inputs          no hold check     no hold check     ns against mean
                                                                                          clk_core arrival
   =========  ======================  ==============  ================  ================  ================

6.3 Timing exceptions
---------------------

The constraints hold the 26 timing exceptions listed below, each with its reason beside it in its
file (r22's sign-off counted 26 exceptions on 1,380 endpoints, with bounds of 1.0 ns). Every
``set_max_delay`` is ``-ignore_clock_latency`` and is paired with a ``set_false_path -hold`` on the
same paths. In shift mode a capture cycle pulses ``scan_clk``, ``clk_adc`` and ``pclk`` each in a
tester cycle of its own (section 5.2), so no crossing transfers on one edge, and the crossings'
bounds stand in for their hold checks there as in operation.

.. table:: Timing exceptions

   ======  ====================  ======================================  ==============================================
   No.     File, modes           Exception                               Reason
   ======  ====================  ======================================  ==============================================
   1, 2    crossings.sdc, all    max delay 1.0 ns, no hold,              Gray write pointer into a two-flop
                                 ``u_adc_fifo.write_gray*`` to           synchronizer. One core period bounds the skew
                                 ``g_sync_write*.u_sync.meta``           between the pointer bits, and the synchronizer
                                                                         stands in for the hold check.
   3, 4    crossings.sdc, all    as 1, 2, ``u_adc_fifo.read_gray*`` to   Gray read pointer back into the write side,
                                 ``g_sync_read*.u_sync.meta``            bounded alike.
   5, 6    crossings.sdc, all    as 1, 2, ``u_adc_fifo.store*`` to       A FIFO word is read only after the write
                                 ``grp_chips*`` and ``grp_drop*``        pointer that covers it has passed the
                                                                         synchronizer, so it is stable for two core
                                                                         cycles before it is taken.
   7, 8    crossings.sdc, all    as 1, 2, ``u_reg_cdc.request`` to       Request level into a two-flop synchronizer.
                                 ``u_request_sync.meta``
   9, 10   crossings.sdc, all    as 1, 2, ``u_reg_cdc.acknowledge`` to   Acknowledge level back to pclk through its own
                                 ``u_acknowledge_sync.meta``             two flops.
   11, 12  crossings.sdc, all    as 1, 2, ``addr_hold*``,                Loaded on the pclk edge that raises the request
                                 ``write_hold``, ``wdata_hold*`` to      and held until its acknowledge. The core first
                                 ``clk_core``                            reads them two core edges after the edge that
                                                                         can first take the request, so stable whenever
                                                                         sampled.
   13, 14  crossings.sdc, all    as 1, 2, ``rdata_hold*``,               Held in the core until the APB side has taken
                                 ``error_hold`` to ``pclk``              the answer.
   15, 16  functional.sdc,       as 1, 2, ``rst_n``, ``adc_rst_n``,      Each reset asserts asynchronously and is
           acquire and track     ``presetn`` to ``*.chain*/RESETN``      released through its own synchronizer, so its
                                                                         paths get a bound instead of a clock.
   17, 18  functional.sdc,       as 1, 2, through ``scan_lockup_*/Q``    Lockup latches pass scan data only while
           acquire and track                                             scan_en is high, which functional modes hold
                                                                         low. Their link between unrelated clocks is
                                                                         bounded like a crossing.
   19      acquire.sdc           case 0 on                               Acquire runs the core from the fast gate
                                 ``u_clock_ctrl.u_slow_gate.u_icg/ENA``  alone, so the divider branch adds no latency.
   20      track.sdc             case 0 on                               Track runs the core from the slow gate alone.
                                 ``u_clock_ctrl.u_fast_gate.u_icg/ENA``
   21, 22  acquire.sdc,          case 0 on ``scan_mode``                 In operation scan_clk reaches no register and
           track.sdc                                                     each reset comes through its synchronizer.
   23, 24  acquire.sdc,          case 0 on ``scan_en``                   In operation every unit clock gate follows its
           track.sdc                                                     own enable.
   25      shift.sdc             case 1 on ``scan_mode``                 The core clock comes from scan_clk through the
                                                                         third OR input.
   26      shift.sdc             case 0 on ``A1`` of                     The timer does not see through the AO22
                                 ``u_fast_scan_mux.u_mux`` and           select, so the functional inputs of the two
                                 ``u_slow_scan_mux.u_mux``               control muxes are held low and the control
                                                                         flops see scan_clk alone.
   ======  ====================  ======================================  ==============================================

6.4 Crossings
-------------

The sign-off configuration (signoff/icefall_sync.toml) has no ``[[exception]]`` entries. Its
``[[crossing]]`` entries name each crossing between clocks with its scheme, as listed below.
Sign-off found 7,927 crossings in r22 (7,913 in r18), every one under an entry, and checks their structure only
(Gray coding, pulse widths and the data's stability are left to the bench).

.. table:: Crossings

   ============  ==================================  ==============  ==========================================
   Scheme        From                                Modes           Reason
   ============  ==================================  ==============  ==========================================
   synchroniser  u_adc_fifo.write_gray,              all             Gray-coded FIFO pointers, each through two
                 u_adc_fifo.read_gray                                flops into the other clock
   qualified     ``u_adc_fifo.store*``               all             FIFO words, read only once the
                                                                     synchronized write pointer covers them
   synchroniser  u_reg_cdc.request,                  all             register request and acknowledge levels,
                 u_reg_cdc.acknowledge                               each through two flops
   qualified     u_reg_cdc.addr_hold, write_hold,    all             register address, data and answer, held
                 wdata_hold, rdata_hold, error_hold                  while the levels cross
   reset         rst_n, adc_rst_n, presetn           acquire, track  asserted asynchronously, released through
                                                                     a synchronizer in every domain it enters
   other         rst_n, adc_rst_n, presetn           shift           in scan mode each reset bypasses its
                                                                     synchronizer and is driven by the tester
                                                                     as data
   ============  ==================================  ==============  ==========================================

7. SRAM Layout
==============

The block contains twelve SRAMs, the kit's fakeram views. The hand-off GDS leaves each as an empty
cell of its own name, ``fakeram7_256x32``, ``fakeram_32x46`` or ``fakeram_256x64``, placed where
the block's database places the macro, and assembly fills each empty cell with the memory's own
layout (``assembly_cells.txt`` lists the cells). That layout must match the macro's LEF in the
kit's ASAP7 platform, with which the block was built and signed off, in outline, pins and
obstructions. The block's wires keep their spacing to the SRAM pins, because the router worked on
that LEF and sign-off's routing check holds the routed database to it. The instances are listed
below with r22's placement (lower-left corner, R0 block; scripts/layout_facts.tcl, r23's the
same).

.. table:: SRAM instances, r22 placement

   ===========================  ===============  ============  ===========  ===============
   Instance                     Macro            Size (um)     Orientation  Location (um)
   ===========================  ===============  ============  ===========  ===============
   u_lane0.u_ring.u_ram         fakeram7_256x32  8.36 x 42.0   MY           69.513, 122.352
   u_lane0.u_sums.u_ram         fakeram_32x46    6.08 x 11.2   MY           71.793, 108.816
   u_lane1.u_ring.u_ram         fakeram7_256x32  8.36 x 42.0   R0           99.473, 122.352
   u_lane1.u_sums.u_ram         fakeram_32x46    6.08 x 11.2   R0           99.473, 108.816
   u_lane2.u_ring.u_ram         fakeram7_256x32  8.36 x 42.0   MY           120.793,
                                                                            122.352
   u_lane2.u_sums.u_ram         fakeram_32x46    6.08 x 11.2   MY           123.073,
                                                                            108.816
   u_lane3.u_ring.u_ram         fakeram7_256x32  8.36 x 42.0   R0           150.753,
                                                                            122.352
   u_lane3.u_sums.u_ram         fakeram_32x46    6.08 x 11.2   R0           150.753,
                                                                            108.816
   u_chip_buffer.u_bank0.u_ram  fakeram_256x64   16.72 x 42.0  MY           133.190, 2.160
   u_chip_buffer.u_bank1.u_ram  fakeram_256x64   16.72 x 42.0  R0           167.190, 2.160
   u_chip_buffer.u_bank2.u_ram  fakeram_256x64   16.72 x 42.0  MY           194.710, 2.160
   u_chip_buffer.u_bank3.u_ram  fakeram_256x64   16.72 x 42.0  R0           228.710, 2.160
   ===========================  ===============  ============  ===========  ===============

In an MY instance of the block every SRAM is mirrored once more, so the MY macros become R0 and
the R0 macros MY, both legal for these macros.

Sign-off's LVS traced the block's metal to the SRAMs' pins and did not look inside them, and its DRC
ran with the SRAMs as empty cells. In r22's sign-off drc passed 3 of 3 items and lvs 7 of 7. The kit
deck ran on 85 of the die's 425 windows, which the sign-off command draws, and the 24,330 markers
that it found lie in 15 rules that the kit's stock designs break too, which are not judged. The
kit's SRAM Liberty is typical only, so timing through the SRAMs carries a 10% derate and is an
estimate (specification, section 5). The assembled layout with the memories' own layouts is checked
at chip level.

8. Hand-off Files
=================

``make handoff`` writes the hand-off views of the final database into build/flow/handoff/ and
checks each view as it is written. ``make handoff-views`` copies the LEF, the Liberty models and the
SDC into handoff/ of the repository, so that they can be read without a build. The committed
copies come from r31's final database (release 1.3, section 14; release 1.0's came from r20's,
release 1.2's from r30's, and release 1.1's are in handoff/eco1/), and the sign-off
configuration's ``[[rebuilt]]`` entries hold each of them equal to the one built from the final
database. ``make signoff`` builds the views ahead of the sign-off run. The files are listed below.

.. table:: Hand-off files

   ==========================================  ============================================================
   File                                        Content
   ==========================================  ============================================================
   icefall_sync.gds                            layout, each SRAM an empty cell of its name (section 7)
   assembly_cells.txt                          the empty cells that assembly fills
   icefall_sync.lef                            abstract with the outline, the signal pins, the M9 supply
                                               pins and the obstructions
   icefall_sync_<mode>_<corner>.lib            timing model of mode acquire, track or shift at corner ss or
                                               ff, six in all (section 9)
   icefall_sync.v                              netlist of the final database
   icefall_sync_physical.v                     netlist of the final database with its physical-only cells
   icefall_sync_ss.spef, icefall_sync_ff.spef  extracted parasitics at SS and at FF
   icefall_sync_<mode>.sdc                     constraints of mode acquire, track or shift (section 6)
   ==========================================  ============================================================

Sign-off reads the SS and FF parasitics from one set of RC rules, so both SPEF files carry the same
wire capacitance (102.0 pF in r18's sign-off; the figure was not read again in r20 or r22).

9. Timing Models
================

9.1 Clocks of the models
------------------------

Each Liberty model gives the block's ports in one mode at one corner. Its clock pins are the
block's clock ports in that mode, ``clk_fast``, ``clk_adc`` and ``pclk`` in acquire and track, and
``scan_clk``, ``clk_fast``, ``clk_adc`` and ``pclk`` in shift, all at 10 ns there. The generated
clocks ``clk_slow``, ``clk_core`` and ``sym_clk`` exist only inside the block, and a Liberty cell
carries no generated clock. The chip's SDC therefore creates ``sym_clk`` on each instance's
``sym_clk`` pin, as the block's SDC does on its port, from the instance's ``clk_fast`` pin, divided
by one in acquire and with edges 1, 2 and 5 in track, and from ``scan_clk``, divided by one, in
shift. The stream and report budgets then count
from that clock (section 4.3).

9.2 What the models leave out
-----------------------------

A model holds the arcs between the block's ports and its clock pins, and nothing else. It leaves
out the following:

- every path inside the block (register to register, to and from the SRAMs, clock-gate checks and
  the bounded crossings), which is signed off flat in the block (section 10),
- the rate switch, since a model is one mode, so the change of period inside a packet and the
  clock pause of section 4.5 are in no model,
- the test controls in acquire and track, whose models take ``scan_mode`` and ``scan_en`` at 0 as
  their SDC holds them,
- input driving cells, which the chip's own drivers replace. Each input is timed at the slew
  that its specified driving cell gives it in the block's flat timing of that mode and corner,
  and setup and hold are single values.
- the resistance of the port nets inside the block: a pin's capacitance is its net's whole
  capacitance, lumped, so a chip's driver sees it undivided. Every data input meets a buffer
  beside its pin (the ECO stage adds one where a port's net reaches more than one cell, as
  ``scan_en``'s did in r19 with 13.5 fF, which moved its slack in shift by 8 to 9 ps at SS), so
  each input net is short.

The models carry the block's on-chip variation derates (5% early and late, 10% on the SRAMs):
flow/handoff/timing_model.tcl writes the block's delays as SDF, scales them by the mode's derates
and reads them back before the model writer runs, since the writer sets the SDC's derates aside.
The kit's cells give one pin pair several arcs, each under its own condition, and the timer reads
back only the unconditional entry of an SDF file, onto every arc; the script therefore writes each
pin pair as one entry that holds the earliest and the latest of its arcs, as a timer that weighs
every condition takes them, and leaves the timing checks to the library (flow/handoff/derate_sdf.py
says why). Written otherwise, hold at ``psel`` was 11.4 ps optimistic in r19's models.
The chip sets its own derates to 1 on the model cell (``set_timing_derate -cell_delay -early 1.0``
and ``-late 1.0`` on ``[get_lib_cells */icefall_sync]``), as the model check's top does. Each
clock-to-output arc has a second timing group for the block's earliest path to that output
(``min_delay_flag : true``, with an ``sdf_cond`` of its own so that OpenSTA keeps both groups); a
timer takes the later arc for setup and the earlier one for hold.

The reset ports do carry setup arcs in acquire and track (on r17's models at SS in acquire,
``rst_n`` to ``clk_fast`` 5.9 ps, ``adc_rst_n`` to ``clk_fast`` -152 ps and ``presetn`` to
``pclk`` -31 ps), although in operation they are asynchronous and bounded to their synchronizers
inside the block. In track the models count from every ``clk_fast`` edge while the core launches
on one edge in two, so a chip's setup check against a track ``sym_clk`` is one fast period too
tight unless the chip adds a multicycle path. Hold is not affected.

The models in handoff/ are those of r31's final database (release 1.3), and the model check
passes on them (section 14); the figures of section 9.3 are release 1.0's.

9.3 Model check
---------------

``make check-model`` holds each model to the block's own flat timing at its ports, in every mode
at both corners, and fails on any figure that differs by more than 5 ps. A budget that counts
from a reference register is taken at the offset that the flat timer gives it. On r20's models
(the own checks of the release run, section 11) it passes in every mode at both corners:

.. table:: Model check on r20's models (model less flat, largest difference)

   =======  ========  ==============================  ==============================
   Mode     Compared  SS                              FF
   =======  ========  ==============================  ==============================
   acquire  366       +2.65 ps (``sym_valid``)        +1.32 ps (``adc_data[47]``)
   track    366       +2.65 ps (``sym_valid``)        +1.32 ps (``adc_data[47]``)
   shift    390       +2.00 ps (``adc_data[46]``)     +1.32 ps (``adc_data[50]``)
   =======  ========  ==============================  ==============================

2,244 figures were compared, none beyond 5 ps, none on one side only and no port missing. On r19's
models 10 figures were beyond 5 ps: hold at ``psel`` (+11.4 ps at SS), whose cause was the SDF
round trip's loss of the conditional arcs (section 9.2), and ``scan_en`` in shift (-8.1 ps setup,
+9.9 ps hold at SS), whose cause was its unbuffered port net (section 9.2). ``make
check-model-bad`` shifts the acquire SS model's setup arc of ``adc_valid`` by 20 ps and must be
refused; on r19's rebuilt model it was (``adc_valid`` -18.02 ps, beyond the tolerance), and the
release run's ``[[fault]]`` of the same kind is listed in section 11.

10. Flat Timing
===============

The block is signed off flat. ``icefall_sync`` is its only level and has no partitions, so every
path is timed in one analysis per mode and corner on the whole netlist, with extracted
parasitics, 5% on-chip variation and propagated clocks. No timing budget is shared out between
levels inside the block. The sign-off slacks of r20's release run are listed below, in ps.

.. table:: Sign-off slack, r20 release run, ps

   ========  =========  ========  =========  ========  =========  ========
   Mode      Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ========  =========  ========  =========  ========  =========  ========
   acquire   +33.5      +22.9     +151.6     +12.3     +197.1     +2.2
   track     +305.3     +22.9     +354.5     +12.3     +379.1     +2.2
   shift     +347.3     +22.6     +551.3     +12.3     +666.3     +2.2
   ========  =========  ========  =========  ========  =========  ========

In r22 the worst setup path at SS in acquire runs from ``u_derotator.sin_mag[13]`` to
``u_derotator.rot_re[16]`` (+33.5 ps, at (106.8, 53.6) um in the south of the die), and the worst
hold path at FF from ``u_chip_buffer.stage_word[18]`` to ``u_chip_buffer.write_word[18]`` (+2.2 ps,
beside the chip buffer's first SRAM bank); runs/r20_release.rst lists the five worst of each.

At chip level an instance can be timed through its Liberty models (section 9) or flat, from
``icefall_sync.v`` with the SPEF of the corner; the models agree with flat timing within 5 ps at
every port (section 9.3). Timed flat, each instance takes its mode's SDC (section 6), with the exceptions of section 6.3
applied to the instance's own cells and pins.

11. Open Items
==============

Release 1.0 is commit 445aef3. Its release sign-off run (r20, ``signoff run
signoff/icefall_sync.toml --release``, which also plants the ``[[fault]]`` entries of the project's
own checks) ended SIGNOFF PASS with 30 checks passed (lock, frozen, antenna and levels not
applicable), and signoff/pending is empty. r22, the second clean build of release 1.0 from an empty
build folder with no stop, gave the same slack in every mode and corner and hand-off views equal to
r20's byte for byte, and its whole sign-off run (``--record``) ended SIGNOFF PASS with 29 checks
passed; runs/signoff.csv's ``icefall_sync`` rows are that run's (runs/r22_second_build.rst). The
figures of sections 2, 3, 4.3, 6 and 7 are r22's, but for the SPEF wire capacitance of section 8,
which is r18's. Release 1.1 is section 12, release 1.2 section 13 and release 1.3 section 14.
The open items are the following:

- Lock. r20's release run ran in a clone outside the project's workspace, so its lock check had
  nothing to compare (N/A); release 1.1's release run ran in the workspace and compared it.
- Bench. The bench has twelve runs, the most that sign-off takes, so a new check must join an
  existing run. Its scan-mode pause raises ``scan_mode`` inside a packet, which the interface does
  not promise in operation, and the late-ENABLE check leans on the power levels of the ``single``
  case.
- Clock gate check. Mutants 24 and 26 of the acquire units' clock gate (its enable with the core
  reset inverted, and its test enable stuck at 1) stay survivors of the sign-off draw, because the
  sign-off bench cannot reach inside the design and at the ports both behave as the RTL does.
  ``make check-clock-gates`` checks every unit gate's enable, test enable and gated clock against
  the power intent of the specification and fails on both, but the sign-off draw does not run it.
  The check reads the core reset, the sequencer state and ``boundary_valid`` from the design, so a
  fault there moves the rule and the gate together, and it runs the kit's Verilog cell models with
  no delay.
- CI. ``make ci`` runs an RTL half and a layout half and leaves out detailed placement and the
  later stages, which only ``make signoff`` covers.

12. Release 1.1
===============

Release 1.1 is commit 1f6e037, revision 2 of the block, made as an ECO on release 1.0's routed
database (specification, section 10). Its release sign-off run (r23, ``signoff run
signoff/icefall_sync_eco1.toml --release`` in the project's workspace) ended SIGNOFF PASS with 32
checks passed (antenna and levels not applicable), ``frozen``, ``equiv`` and ``rtl`` among them,
on the database of run r23 (runs/r23_eco1.rst). What changes for the integrator:

- Register. ``FALSEDET`` at 0x030 counts the sequencer's timeout restarts, saturating at 65,535; a
  write loads it (interface document, section 5). An access to 0x030 no longer ends with
  ``pslverr``.
- ID. ``ID`` reads 0x1CEF0002 (release 1.0: 0x1CEF0001).
- Scan. Chain 6 holds 2,495 flops (2,479 in release 1.0) and still inverts its data; the other
  chains are unchanged, and the scan shift simulation passes through all eight chains of r23's
  final netlist.
- Layout and pins. The outline, the pins, the supply grid and the SRAM places are release 1.0's
  (``frozen``: 0 changes; scripts/layout_facts.tcl lists the same figures), and the LEF in
  handoff/eco1/ is release 1.0's byte for byte.
- Timing views. The Liberty models and the SDC files in handoff/eco1/ come from r23's final
  database (``make eco1-handoff``). The SDC files differ from release 1.0's only in the clock
  arrivals that they carry (``pclk``'s mean arrival 56.4 ps at SS, was 56.1). The model check
  passes on the 1.1 models in every mode at both corners (2,244 figures, none beyond 5 ps).

.. table:: Sign-off slack, r23 release run, ps

   ========  =========  ========  =========  ========  =========  ========
   Mode      Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ========  =========  ========  =========  ========  =========  ========
   acquire   +21.5      +23.8     +151.8     +12.3     +197.3     +2.3
   track     +177.9     +23.8     +354.5     +12.3     +379.1     +2.3
   shift     +177.9     +23.8     +439.8     +12.3     +585.2     +2.3
   ========  =========  ========  =========  ========  =========  ========

The clock report on r23's final database is within its targets on every line: ``clk_core`` 18,713
leaves, at most 357.8 ps in acquire and 380.9 ps in track at SS, skew 54.2 ps at SS and 45.5 ps at
FF. IR drop is 1.56% on VDD and 1.44% on VSS, power 91.0 mW at TT on the workload, and 8,407
crossings lie under the configuration's entries (7,927 in r22; the new registers read
``reg_cdc``'s held address and data).

13. Release 1.2
===============

Release 1.2 is revision 2 of the block (``ID`` 0x1CEF0002, ``FALSEDET`` at 0x030, as in release
1.1) with four RTL repairs and two constraint repairs, laid out anew from the RTL in run r30
(runs/r30_release12.rst; RTL of commit d3b6e89, flow of commit dda113d). Its whole sign-off run
(``signoff run signoff/icefall_sync.toml --record``) ended SIGNOFF PASS with 29 checks passed
(frozen, antenna, levels, faults and record not applicable), in all three modes at SS, TT and FF,
and handoff/ holds its views (commit 4e221f8); handoff/eco1/ keeps release 1.1's. What changes for
the integrator:

- Stream. ``sym_end`` ends a packet on the edge that carries it. ``sym_valid`` is low from the next
  edge on, so a decoder that ends a packet and stays ready receives no symbol of it, and a limit on
  the same edge is flagged beside the end (interface document, sections 3 and 4).
- Resets. After ``rst_n`` the core clock and ``sym_clk`` run at 1.0 GHz until a packet requests
  track, whatever the rate was when ``rst_n`` came. ``presetn`` reaches the APB side on one
  ``pclk`` edge, the third rising edge after it falls, and the first access after its release takes up to 6
  extra wait states (section 4.4).
- Scan. A capture cycle pulses ``scan_clk``, ``clk_adc`` and ``pclk`` each in a tester cycle of its
  own (section 5.2). The chains hold 2,481 flops each in chains 0 to 6 (inverting) and 2,480 in
  chain 7, and the scan shift simulation passes through all eight chains of r30's final netlist.
- ``clk_adc``. Acquire and track time it at 2.02 ns (section 4.1), and r30 meets it.
- Layout and pins. The outline is release 1.0's, die 248.13 x 166.86 um (41,403 um2), and the LEF
  in handoff/ equals release 1.0's byte for byte. scripts/layout_facts.tcl lists for r30 the pin
  positions, supply stripes and SRAM places that sections 2, 3.1 and 7 give for r22.
- Timing views. The Liberty models and the SDC files in handoff/ come from r30's final database
  (``make -j6 handoff THREADS=2``). The SDC files carry r30's clock arrivals, at SS and FF:
  ``clk_core`` 231.5 to 273.4 and 167.4 to 197.2 ps, ``clk_adc`` 86.6 to 104.5 and 56.8 to 67.3
  ps, ``pclk`` 77.6 to 91.3 and 51.2 to 59.3 ps. The model check passes on them in every mode at
  both corners (2,244 figures, none beyond 5 ps, the largest +2.55 ps).

.. table:: Sign-off slack, r30 record run, ps

   ========  =========  ========  =========  ========  =========  ========
   Mode      Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ========  =========  ========  =========  ========  =========  ========
   acquire   +32.2      +26.3     +176.0     +14.5     +239.4     +5.7
   track     +239.3     +26.3     +333.5     +14.5     +361.3     +5.7
   shift     +239.3     +26.3     +481.5     +14.5     +614.9     +5.7
   ========  =========  ========  =========  ========  =========  ========

The clock report on r30's final database (extracted) is within its targets on every line:
``clk_core`` 18,713 leaves, at most 372.3 ps in acquire and 395.2 ps in track at SS, skew 67.2 ps
at SS and 56.1 ps at FF; ``clk_adc`` skew 32.8 ps and ``pclk`` 54.2 ps at SS. The clock-pin slew
at TT is at most 40.2 ps. The lockup latches whose next net up drives many leaf buffers each have a
clock buffer of their own (``clkbuf_scan_lockup_7_0``, ``clkbuf_scan_lockup_7_1``). IR drop is
1.71% (12.0 mV) on the worst rail, power 91.0 mW at TT on the workload, and 8,343 crossings lie
under the configuration's entries (8,407 in r23).

14. Release 1.3
===============

Release 1.3 is release 1.2 with one RTL repair in the APB side, laid out anew from the RTL in run
r31 (runs/r31_release13.rst; RTL of commit c42050f, release 1.2's flow). Its whole sign-off run
(``signoff run signoff/icefall_sync.toml --record``) ended SIGNOFF PASS with 29 checks passed
(frozen, antenna, levels, faults and record not applicable), in all three modes at SS, TT and FF,
and handoff/ holds its views. What changes for the integrator:

- APB reset. An access that the master holds through ``presetn`` reaches the core at most once.
  If its setup phase came before the reset took effect, on the third rising ``pclk`` edge after
  ``presetn`` fell, it completes after release with ``pslverr``, since it has happened once or not
  at all, and is not performed again. An access whose setup phase came later is performed after
  release, once (section 4.4; interface document, section 6). A master that retries on ``pslverr``
  may perform such a write twice.
- Registers, ``ID`` and scan. The register map and ``ID`` (0x1CEF0002) are release 1.2's. The
  chains hold 2,481 flops each in chains 0 to 6 (inverting) and 2,480 in chain 7, as in release
  1.2, and the scan shift simulation passes through all eight chains of r31's final netlist.
- Layout and pins. The outline, the pins and the supply grid are release 1.2's, and the LEF in
  handoff/ equals release 1.0's byte for byte.
- Timing views. The Liberty models and the SDC files in handoff/ come from r31's final database
  (``make -j6 handoff THREADS=2``). The SDC files carry r31's clock arrivals, at SS and FF:
  ``clk_core`` 231.0 to 272.7 and 167.2 to 196.6 ps, ``clk_adc`` 88.9 to 107.2 and 58.0 to 69.5
  ps, ``pclk`` 50.2 to 61.1 and 33.5 to 40.0 ps. The model check passes on them in every mode at
  both corners (2,244 figures, none beyond 5 ps, the largest +2.55 ps).

.. table:: Sign-off slack, r31 record run, ps

   ========  =========  ========  =========  ========  =========  ========
   Mode      Setup SS   Hold SS   Setup TT   Hold TT   Setup FF   Hold FF
   ========  =========  ========  =========  ========  =========  ========
   acquire   +18.6      +26.9     +168.8     +14.4     +231.4     +5.0
   track     +199.1     +26.9     +356.0     +14.4     +384.6     +5.0
   shift     +248.4     +26.9     +489.9     +14.4     +621.3     +5.0
   ========  =========  ========  =========  ========  =========  ========

The clock report on r31's final database (extracted) is within its targets on every line:
``clk_core`` 18,713 leaves, at most 355.7 ps in acquire and 379.0 ps in track at SS, skew 59.2 ps
at SS and 43.6 ps at FF; ``clk_adc`` skew 35.7 ps and ``pclk`` 23.7 ps at SS. The clock-pin slew
at TT is at most 51.8 ps (``scan_lockup_7_3/CLK``). IR drop is 1.59% (11.1 mV) on the worst rail,
power 90.8 mW at TT on the workload, and 8,343 crossings lie under the configuration's entries.

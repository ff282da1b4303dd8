==========================================
Icefall-SYNC Design Review
==========================================

The plan was reviewed twice against the requirements, by reading it and working concrete cases
through it. The first review gave R1 to R10, the second S1 to S5. The ECO of release 1.1
(specification section 10) was reviewed in the same way and gave E1 to E5. Each finding below gives the
failing case, its severity, the fix now in the specification, and the test or run that covers it.
A cover marked "planned" names a check that does not run yet.

1. Findings
===========

The findings are listed below with their severity and fix.

.. table:: Review findings

   ==== ======== =============================================== =================================================
   Id   Severity Failing case                                    Fix
   ==== ======== =============================================== =================================================
   R1   serious  At 2.42 MHz offset the CEF segments turn 63     ``chan_est`` rotates each segment by minus s
                 degrees each, the main tap falls by 13 dB and   times the coarse phase step (specification
                 sidelobes no longer cancel, so replay starts    section 3.8).
                 on a sidelobe.
   R2   serious  The product ring keeps the last packet's        Fill counter: oldest product taken as zero for
                 products after a restart, so every later sum    256 products after each restart, metric held off
                 at that lag is offset and noise passes the      until the window is full (section 3.5).
                 threshold after each packet.
   R3   serious  A reset of one FIFO side alone leaves the       Either reset clears both pointers; a FIFO reset in
                 other pointer, so stale groups are delivered    a packet ends it with the FIFO flag (sections 3.1
                 and the history shifts by a non-multiple of     and 6).
                 a symbol.
   R4   serious  Back-pressure of about 1,000 groups lets the    Overrun at 1,008 groups ahead ends the packet
                 writer pass the replay pointer, and symbols     with a flag; the longest stall is stated in the
                 come from chips 4,096 later with no flag.       interface document, section 3.1.
   R5   serious  The kit's SRAM models OR each write into the    The project's overwrite models, with the kit's
                 old word, so a sum of 3 updated to 4 reads 7.   module and pin names, are the macros' models.
   R6   serious  A stock tree from the southwest pin gives       Every clock-path cell SLVT, the divider an ICG, a
                 486 ps of insertion against 420 ps.             placed trunk and a segment budget (section 4.2).
   R7   serious  A ``clk_fast`` phase flag launches 160 to       ``clk_core`` is forwarded on ``sym_clk`` from a
                 235 ps ahead of the stream data.                branch beside the stream registers.
   R8   minor    At 40 ppm the raw product's real part is        The flip is tested against the held peak sum
                 only 0.38 of its magnitude, so one noisy        (section 3.6).
                 repetition looks like the flip.
   R9   minor    The cell estimate left out about 3,000 hold     ``CHEST_TAPS`` is set from the first placed
                 buffers and the tree.                           count.
   R10  minor    The outline figures gave 53.8%, not 53%.        The floorplan script computes the outline from
                                                                 the cell and macro areas.
   S1   serious  With one path at tap 20 and a 16-tap window,    The window chooses the group of paths; the finger
                 every window start from 5 to 20 holds the       is the strongest tap inside it (section 3.9).
                 same energy; a start at 5 despreads 15 chips
                 early across a symbol edge.
   S2   serious  The fill rule zeroes only the oldest product,   During the first repetition after a restart the
                 so a sum left at S by the last packet stays at  old sum is also taken as zero, so each sum word is
                 S for good and biases the metric, angle and     rewritten from zero (section 3.5).
                 flip test; after power-up S is unknown.
   S3   serious  A reset synchronizer asserts asynchronously     Where a reset enters logic that keeps running
                 into logic that keeps running (core side of     (clock control, the FIFO side of the other domain,
                 ``adc_rst_n``, APB side of ``rst_n``), so some  the APB side), two plain flops follow the
                 flops take the reset a cycle before others.     synchronizer (section 6).
   S4   serious  A packet that ends on overrun leaves a symbol   A sync report at synchronization and a marked
                 waiting and its flag in a report of unstated    status report at every packet end; a forced end
                 timing, so the decoder can be one symbol out    withdraws the waiting symbol before the status is
                 or wait for symbols that never come.            sent (interface document, sections 3 and 4).
   S5   serious  The core clock budget left out 30 ps of its     ``scan_clk`` enters through a gated third input of
                 own cells: 150 + 140 + 140 = 430 ps against     the final OR; scan muxes only on the branches to
                 420.                                            the clock-control flops; budget redone (4.2).
   E1   serious  The ECO's first repair round resizes and        Every 1.0 cell and net is fixed and dont_touch in
                 removes buffers, and a resized 1.0 cell is      every ECO session, so repair sizes only new cells
                 moved by legalization at 62.8% utilization, so  and buffers only new nets; each new cell reads a
                 ``cells_moved`` exceeds 0 after a whole route.  1.0 net through one new buffer (section 10).
   E2   serious  A configuration that includes 1.0's limits      The lock holds ``icefall_sync_eco1.limits.toml``
                 file passes the lock check with one item, so    with the same limits, and the ECO configuration
                 nothing holds the ECO to the limits.            includes it.
   E3   serious  A timeout takes about 2,100 groups, so the      A write loads the count (0 clears it), so the
                 bench reaches about 64 timeouts: count bits 7   bench presets values near 65,535 and across the
                 to 15 and the saturation never toggle.          carries.
   E4   serious  The ID constant is in ``reg_cdc`` on ``pclk``;  The two ID bits are an edit of their own in the
                 an ECO of ``apb_regs`` alone leaves ID at       ECO, on ``reg_cdc``'s ``prdata`` registers.
                 0x1CEF0001 and fails equivalence.
   E5   minor    A timeout in the cycle of ``ENABLE`` low or a   The counted event is the sequencer's timeout
                 FIFO reset counts 1 as "timeout while armed"    restart (``ENABLE`` high, no FIFO reset, no
                 and 0 as "restarted acquisition".               boundary); the interface lists both meetings.
   ==== ======== =============================================== =================================================

2. Coverage
===========

The tests and runs that cover each finding are listed below. Bench runs are named by their
plusargs.

.. table:: Cover of each finding

   ==== ===================================================================================
   Id   Cover
   ==== ===================================================================================
   R1   Model test of the CFO angle and timing at 1.72 and 2.42 MHz; bench ``test=cfo``.
   R2   Bench ``test=back_to_back`` (packets with short gaps, then noise only: no report).
   R3   Bench ``test=reset_adc`` and ``test=reset_core`` in mid-traffic.
   R4   Bench ``test=stall``, just inside and past the limit.
   R5   Bench on RTL with the project's models, and a read-modify-write in every sliding-sum
        update. On the final netlist, sign-off's gate-level simulation of run r18 passes 24 of
        24 (the twelve bench runs on the synthesized and the final netlist).
   R6   Insertion-delay and skew script (``scripts/clock_report.tcl``) on every tree and routed
        run. The tool's tree of r03 gave 608 ps and 872 ps mean; the designed tree of r04 gives
        360 ps and 384 ps maximum in acquire and track, on estimated wires. On run r18's
        extracted final database ``clk_core`` reaches 358.5 ps in acquire, 381.6 ps in track and
        356.6 ps in shift against 420 ps, with 83.2 ps of skew at SS (over the 80 ps target, from
        one leaf) and 67.4 ps at FF.
   R7   Sign-off port budgets against ``sym_clk`` in acquire and track. In run r18 output
        setup is +133.2 ps at SS in acquire and +603.2 ps in track, output hold +77.7 ps at SS
        and +25.8 ps at FF, and the ``clk_core`` port registers' skew 39.5 ps at SS.
   R8   Bench ``test=cfo`` at 2.42 MHz with noise: no early boundary.
   R9   Cell count of the first placement run (run table).
   R10  Floorplan script; floorplan check in CI.
   S1   Bench ``test=precursor`` and the model's timing test.
   S2   Bench ``test=back_to_back``; sliding-sum unit test with the macros preloaded.
   S3   Sign-off timing of the settle flops as ordinary synchronous paths; bench
        ``test=reset_adc``. RTL simulation does not model the assertion window.
   S4   Bench ``test=stall`` (status report with the overrun flag after ``sym_valid`` falls).
   S5   Insertion-delay script on the designed tree: r04 meets 420 ps before routing, and run
        r18's extracted final database reaches 381.6 ps at most (track, SS) against 420 ps.
   E1   flow/eco1/eco.tcl sets every 1.0 cell and net dont_touch in each session and stops
        with an error if a 1.0 cell's master, place or orientation differs after repair;
        the ECO configuration's ``frozen`` check and its goals ``cells_moved`` and
        ``cells_removed`` (at most 0) on run r23's final database.
   E2   The ECO configuration's ``lock`` check, in CI (``make eco1-function``) and in run
        r23's sign-off runs.
   E3   Bench ``test=apb``: walking-one and walking-zero loads of ``FALSEDET``, then timeout
        restarts counted from presets 0x0000, 0x00FF, 0x7FFF, 0xFFFE and 0xFFFF, so that the
        count carries into bits 8 and 15 and saturates; the other runs with timeouts preset
        values below other carries. The ECO configuration's ``coverage`` and ``mutants``
        checks on the patched RTL.
   E4   The ECO configuration's ``equiv`` check of run r23's final netlist against the
        patched copy's synthesis; bench ``test=apb`` reads ``ID`` 0x1CEF0002.
   E5   RTL assertions in the patched ``sync_ctrl`` (the counted event is the restart, and
        neither a FIFO reset nor ``ENABLE`` low counts) and ``apb_regs`` (a write in the
        cycle of a count loads the written value plus one); bench ``test=apb`` meets a FIFO
        reset with the restart's own core cycle and one cycle later.
   ==== ===================================================================================

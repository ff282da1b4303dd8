# Icefall-SYNC

Icefall-SYNC is the 802.11ad control-PHY preamble synchronizer of one 60 GHz receive chain. It
takes four chips per cycle from the AFE deserializer, detects the short training field with a
power-normalized differential Golay metric, marks the frame boundary, estimates the carrier offset,
the channel and the symbol timing, and despreads the header and data into 8-bit soft pi/2-DBPSK
symbols on a valid/ready stream. It is one flat block, `icefall_sync`, in ASAP7 at a 1.0 GHz core
clock (SS, 0.63 V, 100 C), with three modes: `acquire`, `track` and `shift`.

![Final database of run r31, release 1.3 (flow/layout_picture.tcl)](runs/layout.png)

**Release 1.3** is commit c702ee2: release 1.2 with one RTL repair, so that an access held
through `presetn` reaches the core at most once, laid out anew from the RTL in run r31 (RTL of
commit c42050f, flow of commit dda113d). Its whole sign-off run, `signoff run
signoff/icefall_sync.toml -D build=build/flow --record -j 12`, ended `SIGNOFF PASS icefall_sync: 29 passed; not applicable: frozen, antenna, levels, faults, record`, and the
project's own checks on the same final database all pass. Its release run in the workspace
ended `SIGNOFF PASS icefall_sync: 31 passed; not applicable: frozen, antenna, levels` (see Release 1.3 and
[runs/r31_release13.rst](runs/r31_release13.rst)). handoff/ holds release 1.3's views, from r31's
final database; handoff/eco1/ keeps release 1.1's.

**Release 1.2** is commit 4e221f8, on run r30's layout, whose whole sign-off run ended `SIGNOFF
PASS icefall_sync: 29 passed` (see Release 1.2).
**Release 1.1** is commit 1f6e037: the false-detection ECO on release 1.0's routed database,
whose release run r23 ended `SIGNOFF PASS icefall_sync_eco1: 32 passed` (see Release 1.1).
**Release 1.0** is commit 445aef3: its release sign-off run, r20, ended `SIGNOFF PASS icefall_sync: 30 passed; not applicable: lock, frozen, antenna, levels` (all three
modes at SS, TT and FF, with the project's `[[fault]]` entries planted), and the project's own
checks on the same final database all passed (see Release 1.0 and Status). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the integration notes are [doc/integration.rst](doc/integration.rst) and the review table is
[doc/design_review.rst](doc/design_review.rst).

**RTL freeze** is declared at the RTL of commit 4e0b768. Since then two RTL changes went in, each
with its reason: commit 2084874 makes the assertions of rtl/chip_buffer.sv hold once the reset has
acted, after `write_in_time` fired at 1 ns, before the reset, in a run with random initial values.
Commit 8f24eff does the same for the assertions of five more units, for the same reason.
Release 1.2 changes the RTL again: commit 6999f4a takes in release 1.1's false-detection counter,
and commits c807b5e and 321f390 make the four repairs listed under Release 1.2. Commit d3b6e89
loads `replay_chip` and `sync_report` without regard to a packet end in the same cycle, which
keeps the stream ports off their enables (run r26's setup at global routing). Release 1.3's
commit c42050f adds the flop `request_cut` to `reg_cdc`, so that an access cut by `presetn` is
not sent to the core again after release.
At freeze the 53% outline gives a die of 248.13 x 166.86 um (41,403 um2), which the
specification's locked limits hold as the most the block may take.

## Targets

The figures below are release 1.3's, from run r31 ([runs/r31_release13.rst](runs/r31_release13.rst)):
its whole sign-off run (`--record`) on commit 80e47fb and the project's own checks on the
same final database, built by `make gds THREADS=8` with the flow of commit dda113d and the RTL of
commit c42050f. runs/signoff.csv's `icefall_sync` rows are that run's, and its `icefall_sync_eco1`
rows release 1.1's (run r23). The hand-off views in handoff/ come from r31's final database.
Earlier releases' figures are under their sections.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, acquire | 0 ps at sign-off | +18.6 ps at SS, +168.8 at TT, +231.4 at FF | r31 sign-off |
| Setup, track | 0 ps | +199.1 ps at SS, +356.0 at TT, +384.6 at FF | r31 sign-off |
| Setup, shift | 0 ps | +248.4 ps at SS, +489.9 at TT, +621.3 at FF | r31 sign-off |
| Hold | 0 ps at SS and FF | +26.9 ps at SS, +14.4 at TT, +5.0 at FF in every mode | r31 sign-off |
| `clk_adc` | timed at 2.02 ns (495 MHz) in acquire and track | met, in the setup figures above | r31 sign-off |
| Insertion delay | 350 ps; 420 ps for `clk_core` leaves (through the core clock's mux, in every mode) | `clk_core` max 355.7 ps in acquire, 379.0 ps in track, 355.9 ps in shift at SS (extracted); every other clock under 150 ps | r31 own check |
| Skew per domain, rate modes | 80 ps | `clk_core` 59.2 ps at SS (59.3 in track), 43.6 ps at FF; every other clock at most 35.7 ps (`clk_adc`) | r31 own check |
| Clock-pin slew | 60 ps at TT (kit limit) | 51.8 ps at `scan_lockup_7_3/CLK`, 0 of 19,865 clock pins over | r31 sign-off |
| SLVT share | at most 32% of cells | 3.3% (4,601 of 137,381 cells) | r31 own check |
| Utilization at floorplan | 53% | 53.1% (62.2% final) | r31 own check |
| Outline | 3:2, die at most 41,403 um2 | core 243.81 x 162.54 um, die 248.13 x 166.86 um (41,403 um2) | r31 sign-off |
| Placed cells | about 50,000 (the requirements' estimate) | 137,381 final (fill and taps aside), 122,717 synthesized; the estimate is corrected in the specification (Size): every unit takes four chips a cycle, so its arithmetic is built four times, and the kit's flops and small cells add the rest | r31 sign-off |
| `CHEST_TAPS` | 48 to 80, nearest 50,000 cells | 48 | r01, r02 |
| Track cycles per 1,000 groups | at most 1,000 | 1,000 | r31 sign-off (bench `test=workload`) |
| FIFO overflows | 0 | 0 | r31 sign-off (bench `test=workload`) |
| Rate switch | within 16 `clk_fast` cycles | longest `sym_clk` interval 8 ns to track, 4 ns back (clock stopped 7.5 and 3.5 ns) on RTL (bench `test=rate_switch`, r11); the same run passes in gate-level simulation of the synthesized and the final netlist | r31 sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% and 100% (survivors 24 and 26; the clock gate check catches both) | r31 sign-off |
| Coverage, lines and branches | 90% | 99.5% and 99.1% | r31 sign-off |
| Global-route overflow | none | none | r31 |
| Detailed-route violations | none | 0 (route and ECO) | r31 |
| DRC (kit deck) | none | 0 (the SRAMs are empty cells for assembly) | r31 sign-off |
| Static IR drop | 3% per rail | 1.59% (11.1 mV), the worst rail (static, over the M9 pins) | r31 sign-off |
| Power | - | 90.8 mW at TT on the workload (46.2 mW the SRAMs' assumed power) | r31 sign-off |
| Routing layers | signals M2 to M7, power M8 and M9 | no net above M7; 0 opens and 0 shorts of 137,096 signal nets | r31 sign-off |
| Scan | every chain shifts | 8 of 8 chains (2,481 flops in chains 0 to 6, inverted; 2,480 in chain 7) | r31 own check |
| Four-state reset | no unknown after reset | 36 of 36 | r31 own check |
| Model check | each port within 5 ps of flat timing | 2,244 figures in 6 of 6 mode and corner runs, largest +2.55 ps | r31 own check |
| Equivalence | final netlist equal to the synthesized one | 77 of 77 outputs, 19,871 of 19,871 registers | r31 sign-off |

`icefall_sync` is the only level, so its timing is flat.

## Release 1.3

Release 1.3 is release 1.2 with one RTL repair in `reg_cdc` (commit c42050f). An access that the
master held through `presetn` was sent to the core a second time after release, so a write of
`CTRL` with `ABORT` ended two packets. The repair, its check and the documents:

| Item | Repair | Check, run | On release 1.2 |
|---|---|---|---|
| An access held through `presetn` performed twice | in reset, `request_cut` marks an access that the APB side had taken (its request raised, or waiting for the last acknowledge to fall) while `psel` and `penable` stay high; after release that access completes with `pslverr` and sends no request, so it has happened once or not at all | `reset_apb`: a write of `CTRL` with `ABORT` in packet A's TRACK, held through `presetn` falling at 13 points from 25 ns before the access to 35 ns after, released once packet B is in TRACK; one packet ends, never B when the write completes with `pslverr` | fails at the six points from -14 to +11 ns: one write ends packets A and B (0xA000002A, 0xA000000E) |
| What `presetn` does in its first cycles | interface section 6 and integration notes section 4.4: the reset takes effect on the third rising `pclk` edge after it falls, an access that completes by that edge has happened once, and `pready` on an idle bus is free | the same run: no completion after that edge | - |

The reset still reaches every APB-side flop on one `pclk` edge: `request_cut` takes the same
synchronized reset as the others, and the assertion `apb_reset_on_edge` holds.

The repair changes the next-state logic of registers that release 1.2 already has (`pready`,
`pslverr`, `request`, `apb_phase`, `reset_wait` and the load enable of the held address and data)
as well as adding a flop. Release 1.1's ECO scripts copy only new registers' cones from the
resynthesized netlist and write each other edit by hand, so the block was laid out anew from the
RTL with release 1.2's flow, unchanged, in run r31. flow/eco1/, eco/ and
signoff/icefall_sync_eco1.toml stay in the tree for release 1.1 and run at commit c0f005d.

How it was built (in the workspace, `build` a link to an emptied folder):

1. Run r31, `make gds THREADS=8` on commit c42050f (3 h 16 min from synthesis to the GDS): every
   stage was built again, since the RTL changed. The stage figures are in the run record.
2. `make -j6 handoff THREADS=2` (5 min, every view check passed, `check_sdc: PASS`) and `make
   handoff-views`, committed as 80e47fb. The LEF equals release 1.0's byte for byte.
3. `signoff run signoff/icefall_sync.toml -D build=build/flow --record --out
   build/signoff/icefall_sync -j 12` (33 min), which wrote runs/signoff.csv's
   `icefall_sync` rows, and beside it the project's own checks (the targets of `make own-checks`)
   on the same final database.
4. `signoff run signoff/icefall_sync.toml -D build=build/flow --release --out
   build/signoff/icefall_sync_release -j 12` in the workspace on commit 02d8807 (47 min), which
   plants the `[[fault]]` entries of the own checks and compares the record: `SIGNOFF PASS
   icefall_sync: 31 passed; not applicable: frozen, antenna, levels`, with lock 2 of 2, faults 7
   of 7 and record 17 of 17.

## Release 1.0

Release 1.0 is commit 445aef3. On it, run r20's release sign-off (`signoff run
signoff/icefall_sync.toml -D build=build/flow --release --out build/signoff/icefall_sync -j 8`)
ended SIGNOFF PASS icefall_sync: 30 passed; not applicable: lock, frozen, antenna, levels. The build it judged came from a clean checkout on an empty build folder:

1. `make build/flow/final.gds build/flow/synth.v THREADS=8` on a fresh clone of commit e7f0a7e
   whose `build` was a link to an empty folder. It was stopped as its ECO stage began and started
   again on commit 44e44c7, whose only stage change is the ECO stage's port buffer (commit
   81934af); the second make took every earlier stage as built. The GDS was written at 18:46.
2. `make -j6 handoff THREADS=2` (6 min 9 s, every view check passed) and `make handoff-views`,
   committed as 2b43c1a.
3. `make signoff THREADS=8 SIGNOFF_FLAGS='--release --record'` on 2b43c1a: the sign-off command
   refused the two flags together (SIGNOFF ERROR: a release compares its figures with the record,
   which must be written in a run of its own), and the project's own checks that the same make
   ran afterwards all passed (below). `signoff run ... --only slack --record` then renewed the
   record's setup and hold slack from r20 (commit 445aef3; the record's other figures are r18's),
   and the release run above followed on 445aef3.

The record of the run is [runs/r20_release.rst](runs/r20_release.rst). The hand-off views in
handoff/ are r20's, and the release run's `rebuilt` check holds them equal to the build. What
stays open is listed under Status.

Release 1.0's figures, from run r20's release sign-off and the project's own checks on the same
final database ([runs/r20_release.rst](runs/r20_release.rst)):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, acquire | 0 ps at sign-off | +33.5 ps at SS, +151.6 at TT, +197.1 at FF | r20 sign-off |
| Setup, track | 0 ps | +305.3 ps at SS, +354.5 at TT, +379.1 at FF | r20 sign-off |
| Setup, shift | 0 ps | +347.3 ps at SS, +551.3 at TT, +666.3 at FF | r20 sign-off |
| Hold | 0 ps at SS and FF | +22.9 ps at SS (+22.6 in shift), +12.3 at TT, +2.2 at FF in every mode | r20 sign-off |
| Insertion delay | 350 ps; 420 ps for `clk_core` leaves (through the core clock's mux, in every mode) | `clk_core` max 357.4 ps in acquire, 380.5 ps in track, 356.5 ps in shift at SS (extracted); every other clock under 146 ps | r20 own check |
| Skew per domain, rate modes | 80 ps | `clk_core` 53.6 ps at SS, 45.2 ps at FF; every other clock at most 60.1 ps (`clk_adc`) | r20 own check |
| Clock-pin slew | 60 ps at TT (kit limit) | 50.2 ps at `scan_lockup_7_3/CLK`, 0 of 19,847 clock pins over | r20 sign-off |
| SLVT share | at most 32% of cells | 3.4% (4,644 of 138,036 cells) | r20 final |
| Utilization at floorplan | 53% | 53.1% (62.8% final) | r20 |
| Outline | 3:2, die at most 41,403 um2 | core 243.81 x 162.54 um, die 248.13 x 166.86 um (41,403 um2) | r20 sign-off |
| Placed cells | about 50,000 (the requirements' estimate) | 138,036 final (fill and taps aside), 122,706 synthesized; the estimate is corrected in the specification (Size): every unit takes four chips a cycle, so its arithmetic is built four times, and the kit's flops and small cells add the rest | r20 sign-off |
| `CHEST_TAPS` | 48 to 80, nearest 50,000 cells | 48 | r01, r02 |
| Track cycles per 1,000 groups | at most 1,000 | 1,000 | r20 sign-off (bench `test=workload`) |
| FIFO overflows | 0 | 0 | r20 sign-off (bench `test=workload`) |
| Rate switch | within 16 `clk_fast` cycles | longest `sym_clk` interval 8 ns to track, 4 ns back (clock stopped 7.5 and 3.5 ns); passes on RTL (bench `test=rate_switch`) and in gate-level simulation of the synthesized and the final netlist | bench (r11), r20 sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% and 100% (survivors 24 and 26; the clock gate check catches both) | r20 sign-off |
| Coverage, lines and branches | 90% | 99.5% and 99.1% | r20 sign-off |
| Global-route overflow | none | none | r20 |
| Detailed-route violations | none | 0 (route and ECO) | r20 sign-off |
| DRC (kit deck) | none | 0 (the SRAMs are empty cells for assembly) | r20 sign-off |
| Static IR drop | 3% per rail | 1.56% (10.9 mV), the worst rail (static, over the M9 pins) | r20 sign-off |
| Power | - | 91.0 mW at TT on the workload (46.2 mW the SRAMs' assumed power) | r20 sign-off |
| Routing layers | signals M2 to M7, power M8 and M9 | no net above M7 | r20 sign-off |
| Model check | each port within 5 ps of flat timing | 2,244 figures in 6 of 6 mode and corner runs, largest +2.65 ps | r20 own check |


## Release 1.2

Release 1.2 changes the RTL and the constraints of release 1.1 (the false-detection counter is now
part of rtl/, and eco/ keeps release 1.1's patches). Each repair has a bench check that fails on
release 1.1's RTL and passes on the repaired RTL (commit 68dcd5f and the runs it names):

| Item | Repair | Check, run | On release 1.1 |
|---|---|---|---|
| `sym_end` a core cycle late | `sym_end` ends the packet on the edge that carries it (`sym_out`), so `sym_valid` falls before the next edge and a limit on the same edge is flagged too | `stall`: four `sym_end` packets, and a bench-wide rule that nothing transfers after the ending edge | status 0xC0000003 for 0xC0000002, 0x9000000C for 0xD000000C |
| `rst_n` at the slow rate | the divider passes every `clk_fast` edge in reset, so the slow-side control flops take it (`clock_ctrl`) | `reset_core`: four resets in TRACK at 0.3, 0.8, 1.3 and 1.8 ns after a `sym_clk` edge, every interval 1.0 ns after release | a 2.0 ns interval and a 4 ns stop after release |
| `write_in_time` on re-enable | a word completed on the front gate's last edge is written at once, and a word is kept only if its first group arrived after the gate opened (`chip_buffer`, `sync_ctrl`) | `apb`: 239 `ENABLE` cycles with the ADC streaming; assertions `write_in_time`, `write_before_close`, `closing_is_idle_entry` | `write_in_time` fails at 203,116 ns |
| `presetn` asynchronous into the APB side | two settle flops after its synchronizer, so the APB reset reaches every APB-side flop on one `pclk` edge (up to 6 extra wait states after release, 4 before) | `reset_apb`: `presetn` mid-write in both `pclk` phases; assertion `apb_reset_on_edge` | the assertion (added to 1.1's RTL) fails at 8,680 ns |
| Shift hold on the crossings | the capture protocol pulses `scan_clk`, `clk_adc` and `pclk` each in a tester cycle of its own (integration notes, section 5.2), which the crossings' exception reasons now state | none that fails on release 1.1: its timing is unchanged, the protocol is | - |
| `clk_adc` at 495 MHz | acquire and track time `clk_adc` at 2.02 ns, with 68.2 ps of setup uncertainty | the layout's sign-off timing | not timed on 1.1's database, which no longer exists |

In run r30's sign-off the bench passes 18 of 18, gate-level simulation 24 of 24 on the synthesized
and the final netlist (the rate switch among them), equivalence 6 of 6, coverage passes and the
mutant draw leaves survivors 24 and 26, as before.

Release 1.2's figures, from run r30's whole sign-off run on commit 16db5af's tree and the
project's own checks on the same final database ([runs/r30_release12.rst](runs/r30_release12.rst)):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, acquire | 0 ps at sign-off | +32.2 ps at SS, +176.0 at TT, +239.4 at FF | r30 sign-off |
| Setup, track | 0 ps | +239.3 ps at SS, +333.5 at TT, +361.3 at FF | r30 sign-off |
| Setup, shift | 0 ps | +239.3 ps at SS, +481.5 at TT, +614.9 at FF | r30 sign-off |
| Hold | 0 ps at SS and FF | +26.3 ps at SS, +14.5 at TT, +5.7 at FF in every mode | r30 sign-off |
| `clk_adc` | timed at 2.02 ns (495 MHz) in acquire and track | met, in the setup figures above | r30 sign-off |
| Insertion delay | 350 ps; 420 ps for `clk_core` leaves (through the core clock's mux, in every mode) | `clk_core` max 372.3 ps in acquire, 395.2 ps in track, 370.8 ps in shift at SS (extracted); every other clock under 125 ps | r30 own check |
| Skew per domain, rate modes | 80 ps | `clk_core` 67.2 ps at SS, 56.1 ps at FF; every other clock at most 54.2 ps (`pclk`) | r30 own check |
| Clock-pin slew | 60 ps at TT (kit limit) | 40.2 ps at `u_reg_cdc.addr_hold[6]/CLK`, 0 of 19,865 clock pins over | r30 sign-off |
| SLVT share | at most 32% of cells | 3.9% (5,416 of 137,513 cells) | r30 own check |
| Utilization at floorplan | 53% | 53.1% (62.4% final) | r30 own check |
| Outline | 3:2, die at most 41,403 um2 | core 243.81 x 162.54 um, die 248.13 x 166.86 um (41,403 um2) | r30 sign-off |
| Placed cells | about 50,000 (the requirements' estimate) | 137,513 final (fill and taps aside), 122,455 synthesized; the estimate is corrected in the specification (Size): every unit takes four chips a cycle, so its arithmetic is built four times, and the kit's flops and small cells add the rest | r30 sign-off |
| `CHEST_TAPS` | 48 to 80, nearest 50,000 cells | 48 | r01, r02 |
| Track cycles per 1,000 groups | at most 1,000 | 1,000 | r30 sign-off (bench `test=workload`) |
| FIFO overflows | 0 | 0 | r30 sign-off (bench `test=workload`) |
| Rate switch | within 16 `clk_fast` cycles | longest `sym_clk` interval 8 ns to track, 4 ns back (clock stopped 7.5 and 3.5 ns) on RTL (bench `test=rate_switch`, r11); the same run passes in gate-level simulation of the synthesized and the final netlist | r30 sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% and 100% (survivors 24 and 26; the clock gate check catches both) | r30 sign-off |
| Coverage, lines and branches | 90% | 99.5% and 99.1% | r30 sign-off |
| Global-route overflow | none | none | r30 |
| Detailed-route violations | none | 0 (route and ECO) | r30 |
| DRC (kit deck) | none | 0 (the SRAMs are empty cells for assembly) | r30 sign-off |
| Static IR drop | 3% per rail | 1.71% (12.0 mV), the worst rail (static, over the M9 pins) | r30 sign-off |
| Power | - | 91.0 mW at TT on the workload (46.2 mW the SRAMs' assumed power) | r30 sign-off |
| Routing layers | signals M2 to M7, power M8 and M9 | no net above M7; 0 opens and 0 shorts of 137,225 signal nets | r30 sign-off |
| Scan | every chain shifts | 8 of 8 chains (2,481 flops in chains 0 to 6, inverted; 2,480 in chain 7) | r30 own check |
| Four-state reset | no unknown after reset | 36 of 36 | r30 own check |
| Model check | each port within 5 ps of flat timing | 2,244 figures in 6 of 6 mode and corner runs, largest +2.55 ps | r30 own check |

### Runs r24 to r30

Run r24, on the RTL before commit 321f390, was stopped at global routing: `front_closing` was then
`state_next == IDLE`, which put both stream inputs on the chip buffer's write path (-89.8 ps). Run
r25 routed clean and met timing in every mode, but its whole sign-off run ended `SIGNOFF FAIL
icefall_sync: 27 passed; failed: clocks, goals`: its die was 41,542 um2 against the locked 41,403
(its floorplan sized the core from the larger synthesized area), and `scan_lockup_7_0`'s clock pin
had 117.8 ps of slew at TT against 60, on a branch net of 16 leaf buffers onto which the tree stage
had lifted it ([runs/r25_release12.rst](runs/r25_release12.rst), picture
[runs/layout_r25.png](runs/layout_r25.png)). Commit b849a1c holds the core at the freeze outline.
Run r26 read -84.2 ps of setup at global routing on the paths from the stream ports into
`replay_chip` and `sync_report`, which commit d3b6e89 takes away. Run r27 ended at a stop of the
machine; its tree had the same lift as r25's. Runs r28 and r29 tried two bounds on the lift and were
stopped once their trees had been read (r29 in its detailed route): left on its leaf, or on a buffer of its own from the heavy net, the latch's
falling edge came late enough to take `clk_core`'s skew to 94.9 and 97.2 ps at SS. Commit dda113d
gives such a latch a buffer of its own from the net one level further up.

Run r30 ran `make gds THREADS=8` on commit dda113d (3 h 9 min from the tree stage on), then `make
-j6 handoff THREADS=2` (every view check passed), `make handoff-views`, `signoff run
signoff/icefall_sync.toml -D build=build/flow --record --out build/signoff/icefall_sync -j 13` and
`make -k own-checks THREADS=1`. The record is [runs/r30_release12.rst](runs/r30_release12.rst);
its figures are the Targets table above.

## Release 1.1

**Release 1.1** is commit 1f6e037: the false-detection ECO (`FALSEDET` at 0x030, `ID` 0x1CEF0002;
specification section 10, interface section 5) on release 1.0's routed database. On it, run r23's
release sign-off in the project's workspace, `signoff run signoff/icefall_sync_eco1.toml --release
--out build/signoff/eco1_release -j 14`, ended `SIGNOFF PASS icefall_sync_eco1: 32 passed; not
applicable: antenna, levels` (55 min): lock compared with the lock (2 of 2), `frozen` 5 of 5,
`equiv` 6 of 6, `rtl` 7 of 7, goals `cells_moved` 0 and `cells_removed` 0, `rebuilt` 10 of 10,
faults 6 of 6, record 17 of 17. The record is [runs/r23_eco1.rst](runs/r23_eco1.rst).

How it was built (in the workspace, `build` a link to an empty folder). The `eco1-*` targets named
below are in the Makefile of commit c0f005d and run there; from release 1.2 on they are out of the
build and CI, and flow/eco1/, eco/ and signoff/icefall_sync_eco1.toml stay in the tree for them.

1. Run r22, `make gds THREADS=8` on cec21d5 (181 min): release 1.0's database rebuilt from
   nothing, the second clean build of release 1.0 ([runs/r22_second_build.rst](runs/r22_second_build.rst)).
2. Run r23, `make eco1-gds THREADS=8` (58 min): the patches of eco/ applied to a copy in
   build/eco1/src, its synthesis as the equivalence reference, flow/eco1/eco.tcl on r22's
   build/flow/10_eco.odb, then release 1.0's finish and stream steps. `make eco1-signoff` runs the
   same from a clean checkout, with the hand-off views, the sign-off command and the own checks.
3. `make -j3 eco1-handoff THREADS=2` and `make eco1-handoff-views`: the views in handoff/eco1/
   (0dfeaba). The LEF is byte for byte release 1.0's; the SDC files differ only in the clock
   arrivals that they carry, and the models in their port timing.
4. `signoff run signoff/icefall_sync_eco1.toml --record` (whole, SIGNOFF PASS, 30 passed) wrote
   the `icefall_sync_eco1` rows of runs/signoff.csv (1f6e037), and the release run above followed.

| Target (release 1.1) | Specification | Measured | Run |
|---|---|---|---|
| Setup, acquire | 0 ps | +21.5 ps at SS, +151.8 at TT, +197.3 at FF | r23 release |
| Setup, track | 0 ps | +177.9 ps at SS (a new path, `u_reg_cdc.wdata_hold[9]` to `u_apb_regs.falsedet_count[9]`), +354.5 at TT, +379.1 at FF | r23 release |
| Setup, shift | 0 ps | +177.9 ps at SS, +439.8 at TT, +585.2 at FF | r23 release |
| Hold | 0 ps at SS and FF | +23.8 ps at SS, +12.3 at TT, +2.3 at FF in every mode | r23 release |
| Insertion delay | 420 ps for `clk_core` leaves, 350 ps others | `clk_core` 357.8 ps in acquire, 380.9 ps in track at SS (18,713 leaves, 16 new) | r23 own check |
| Skew per domain | 80 ps | `clk_core` 54.2 ps at SS, 45.5 ps at FF; `clk_adc` 60.2 ps | r23 own check |
| Clock-pin slew | 60 ps at TT | 50.2 ps, 0 of 19,863 pins over | r23 release |
| SLVT share | at most 32% | 3.4% (4,644 of 138,331 cells) | r23 own check |
| Frozen base | ports, pins, pin order, outline, placement kept; no 1.0 cell moved or removed | 0 changes in each; `cells_moved` 0, `cells_removed` 0 | r23 release |
| Equivalence | final netlist equal to the patched RTL's synthesis | 77 of 77 outputs, 19,869 of 19,869 registers | r23 release |
| Scan | every chain shifts | 8 of 8 chains; chain 6 2,495 flops (2,479 in 1.0), inverted | r23 own check |
| Four-state reset | no unknown after reset | 36 of 36 | r23 own check |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% and 100% (survivors 24 and 26, as in 1.0) | r23 release |
| Coverage, lines and branches | 90% | 99.5% and 99.1% of the patched RTL | r23 release |
| Static IR drop | 3% per rail | 1.56% VDD, 1.44% VSS | r23 release |
| Power | - | 91.0 mW at TT on the workload | r23 release |
| Routing and DRC | none | 0 router violations, 0 opens of 138,039 nets; 0 DRC violations judged (24,339 markers in 15 rules that stock blocks break) | r23 release |
| Gate-level simulation | twelve runs, rate switch among them | 24 of 24 on the synthesized and the final netlist | r23 release |
| Model check | each port within 5 ps of flat timing | 2,244 figures in 6 of 6 runs, none beyond 5 ps | r23 own check |

The acquire SS setup slack fell from +33.5 to +21.5 ps on a 1.0 path, `u_reset_core.chain[1]` to
`u_preamble_det.state[1]`: the ECO taps each 1.0 net that new logic reads through one new buffer,
and the core reset's net is one of them. Its cause was read from the path's endpoints only; the
delays along it were not compared with r22's.

## Status

Closed work: the specification, interface, integration notes and review table, the bit-exact
reference model with its generated cases, the full RTL, the self-checking testbench (twelve runs),
the constraints for the three modes, the flow in make stages from synthesis through scan,
placement, the designed clock tree with both clock port buffers, repair rounds, global and
detailed routing, the ECO stage, fill, the final database and the GDS, and the hand-off views with
their checks and the model check.

Closed by r20 and the commits ahead of it:

- Clock skew. r18 read 83.2 ps of `clk_core` skew at SS and r19 86.6 ps, against 80. In r19 the
  lockup latch `scan_lockup_7_0`, which opens on the falling edge, stayed on its leaf net, where the
  fall comes 45 ps after the rise at SS, because the placement stage's repair had resized it to
  `DLLx2_ASAP7_75t_R` and the tree stage knew lockup latches by their stitched master. The tree
  stage now knows them by name and kind (commit e7f0a7e) and lifts it like the others: r20 reads
  53.6 ps at SS and 45.2 ps at FF.
- Model check. The models had lost the cells' conditional arcs: the SDF that carries the derates
  into the writer's session held one entry for each condition, and the timer read back only the
  unconditional one, the slowest, onto every arc (hold at `psel` 11.4 ps optimistic in r19). The
  script now writes each pin pair as one entry with the earliest and the latest of its arcs and
  leaves the timing checks to the library (commit 81934af). `scan_en`'s port net reached two
  fanout buffers with 13.5 fF of wire, which a model lumps into the pin (8 to 9 ps in shift at SS);
  the ECO stage now puts a buffer beside such a pin. On r20's models `make check-model` passes in
  every mode at both corners: 2,244 figures, none beyond 5 ps, the largest +2.65 ps. `make
  check-model-bad` (adc_valid's setup arc 20 ps later) was seen refused on r19's rebuilt model.
- Hand-off and release 1.0 (the issue's steps): `make handoff` built every view from the clean
  build, the committed views equal the built ones under sign-off's `rebuilt` check (10 of 10), the
  integration notes carry r20's clock, model and timing figures, and the release run's verdict and
  figures are above.
- The project's own checks on r20's final database: floorplan and scan 1,114 checks (and the pin
  bad input refused), the clock report within its targets on every line, SLVT 3.4%, four-state
  reset 36 of 36, scan shift through the eight chains 8 of 8, the model check 6 of 6.
- Lock: `signoff run signoff/icefall_sync.toml --only lock` in the workspace on commit 445aef3,
  2 of 2. CI: `.ci/run` on a clean clone of 2b43c1a with an empty HOME, 9 min 15 s, no failed
  target (the commits after it change the record, the run records and the docs).

Closed by r22 and r23 (issue of release 1.1):

- Second clean build. r22 rebuilt release 1.0 from an empty build folder with no stop (181 min):
  every stage slack equals r20's, its hand-off views equal the committed r20 views byte for byte,
  and its whole sign-off run (`--record`, no `--only`) ended `SIGNOFF PASS icefall_sync: 29
  passed` (frozen, antenna, levels, faults and record not applicable) with setup +33.5 ps and hold
  +2.2 ps. runs/signoff.csv's `icefall_sync` rows are that run's.
- The integration notes' pins, stripes, SRAM places (scripts/layout_facts.tcl), IR drop, power,
  stream slack, exception and crossing counts, DRC and LVS figures are r22's; the wire capacitance
  of the SPEF files is still r18's and says so. The r20 record lists the worst five setup and hold
  endpoints, read on r22's database.
- Release 1.1's release run compared the lock in the workspace (2 of 2).

Closed by the release 1.2 work (runs r24 to r30):

- The four RTL repairs and their bench checks, each failing on release 1.1's RTL (table under
  Release 1.2); the held-request exception's reason; the shift capture protocol in the
  integration notes and the constraints; `clk_adc` timed at 2.02 ns, and met in r30.
- The documents' eleven corrections (interface sections 2 to 6, specification sections 2.1, 3.1,
  3.4 to 3.6, 4.1 and 6, integration notes sections 4.4 and 4.5).
- Release 1.1's ECO rules left the Makefile and CI; flow/eco1/, eco/ and
  signoff/icefall_sync_eco1.toml stay and run at commit c0f005d.
- The layout: run r30's whole sign-off run ended `SIGNOFF PASS icefall_sync: 29 passed` in all
  three modes at SS, TT and FF (Targets). r25's two misses pass there: the die is 41,403 um2 (the
  freeze outline of commit b849a1c), and the clock-pin slew is at most 40.2 ps at TT, with each
  lockup latch that would sit on a heavy net on a buffer of its own (commit dda113d). signoff/pending
  is empty. The project's own checks on r30's final database pass: the floorplan and scan check
  (1,114 checks, and the pin bad input refused), the clock report within its targets on every line
  (`clk_core` skew 67.2 ps at SS), SLVT 3.9%, four-state reset 36 of 36, scan shift 8 of 8, model
  check 6 of 6. The hand-off views in handoff/ are r30's (`check_sdc: PASS`; the LEF equals
  release 1.0's).
- The floorplan and scan check first failed on r30 (chain 2 read 64 flops): its walk from one scan
  stage to the next stopped after 7 buffers, and chain 2's link from
  `u_golay_corr.g_stage[5].valid_q`, a wide-fanout enable whose net repair buffered in a tree,
  passes 8. Commit 16db5af lets the walk pass 15; the scan shift simulation had passed the same
  chain (8 of 8).
- CI: `.ci/run` on clean clones of commits 321f390, ad38155 and d3b6e89 with an empty HOME passed
  (10 min 50 s, 8 min 34 s and 10 min 40 s). Commit 16db5af changes the floorplan and scan check that CI runs; the commits after it change the views, the record and documents.

Closed by the release 1.3 work (run r31):

- The `presetn` repair (commit c42050f) and its bench check in `reset_apb`, which fails at six of
  its 13 points on release 1.2's `reg_cdc` and passes on the repaired RTL (table under Release
  1.3). The interface's `presetn` row and the integration notes' resets table say when the reset
  takes effect, that `pready` on an idle bus is free, and what a held access returns after release.
- The wait states of an access held through `presetn`: the interface's `presetn` row now says it
  completes after release no later than an access started in the first `pclk` cycle after it (7
  extra wait states counted from the release). r31's record run's `reset_apb` log shows it: a held
  write whose setup phase came after the reset took effect completes on the eleventh rising edge
  after release, 10 wait states against 3 without reset (runs/r31_release13.rst, Wait states of a
  held access). A documents change only: no RTL, test or layout run was made for it.
- The layout: run r31's whole sign-off run ended `SIGNOFF PASS icefall_sync: 29 passed; not applicable: frozen, antenna, levels, faults, record` in all three modes at SS, TT and FF,
  with gate-level simulation of the synthesized and the final netlist (the rate switch among its
  runs) and the equivalence check on r31's netlists (Targets). The project's own checks on r31's
  final database pass: the floorplan and scan check (1,114 checks, and the pin bad input refused),
  the clock report within its targets on every line (`clk_core` skew 59.2 ps at SS), SLVT 3.3%,
  four-state reset 36 of 36, scan shift 8 of 8, model check 6 of 6 (2,244 figures, largest +2.55 ps). The hand-off views in
  handoff/ are r31's (`check_sdc: PASS`; the LEF equals release 1.0's). signoff/pending is empty.
- flow/eco1/, eco/ and signoff/icefall_sync_eco1.toml, release 1.1's ECO scripts and patches, stay
  in the tree outside the build and CI and run at commit c0f005d; r31 needed no ECO of its own
  beyond the flow's ECO stage.
- CI: `.ci/run` on a clean clone of commit 02d8807 with an empty HOME passed (8 min 42 s); the
  commits after it change the README, the run record and the interface document only.

Open:

- The bench checks `pready` high on an idle bus while `presetn` is in effect (runs `reset_apb`),
  which the interface now leaves free, so a design that drives it low there would fail the bench
  without breaking the interface.
- An access held through `presetn` whose setup phase came before the reset completes with
  `pslverr` even where the core did perform it (the APB side cannot tell), so a master that repeats
  such a write performs it twice. The bench's sweep uses writes of `CTRL`; a held read of a core
  register is covered only by the older `presetn_cut` case, whose read starts in reset.
- The shift hold item has no check that fails on release 1.1: the repair is the capture protocol,
  under which the crossings' hold exceptions hold, and the timing that the constraints ask for is
  the same as before. A trial that kept the crossings' hold checks in shift with `clk_adc` and
  `pclk` 1.0 ns after `scan_clk` broke the timing of `scan_en` and the resets (run r24's record).
- The `clk_adc` item's check (timing at 2.02 ns) was run on r25, r30 and r31 only; release 1.1's
  database no longer exists, so that it fails there was not shown.
- Release 1.2's release run (`--release`, which plants the `[[fault]]` entries of the own checks
  and compares the record) was started on commit 4e221f8 in a clone outside the workspace and was
  ended by a stop in its fault and record steps, having passed every check up to goals; its
  verdict is not on record.

- The integration notes' sections 2 to 10 keep the figures of release 1.0's runs (r20, r22); release
  1.2's figures are in section 13 and release 1.3's in section 14. The pins, supply stripes and SRAM
  places of r30 equal r22's (scripts/layout_facts.tcl on r30's global-route database); they were
  not listed again for r31, whose LEF equals them.
- The write-in-time check of the apb run fails on release 1.1 about once in 80 re-enables, not
  once in 30 to 50, and its sequence is fixed at a seed that fails six times; a change to earlier
  steps of that run can move it. The first access after `presetn` meets the 6 extra wait states
  with no margin.

- r20's release run ran in a clone outside the workspace, so its lock check was N/A; release 1.1's
  ran in the workspace.
- Release 1.1: the ECO's estimate round in shift at FF read -40.0 ps of hold before routing (a 1.0
  path at `scan_out[7]`, and -13.6 ps at the new link `u_apb_regs.falsedet_count[8]/SI`) and
  changed no cell; routed and extracted, the same corner reads +2.3 ps. Why that repair left the
  new link was not traced. The acquire SS setup loss of 12 ps on the core reset's path is
  explained above only from its endpoints.
- Release 1.1's bench: the three meetings of the counted event are held by RTL assertions, and only
  the FIFO-reset meeting also by a bench case (the apb run); the `ENABLE`-low meeting and the
  write-in-the-count-cycle meeting rest on assertions alone. Count bits 1 to 7 and 9 to 14 rise
  only through writes, not through counting. The runs with timeouts have one source of timeouts
  (the CFO splice).
- The bench has twelve runs, the most that sign-off takes, so a new check must join an existing
  run. The scan-mode pause raises `scan_mode` inside a packet, which the interface does not
  promise in operation, and the late-ENABLE check leans on the power levels of the `single` case.
- Mutants 24 and 26 (the acquire gate's enable with the core reset inverted, and its test enable
  stuck at 1) survive the sign-off draw: the sign-off bench may not reach inside the design, and at
  the ports both behave as the RTL does. `make check-clock-gates` fails on both
  (`make check-clock-gates-bad`), but the draw does not run it. The clock gate check reads the core
  reset, the sequencer state and `boundary_valid` from the design, so a fault there moves the rule
  and the gate together, and it runs the kit's Verilog cell models with no delay.
- `make ci` runs an RTL half and a layout half side by side and leaves out detailed placement and
  the later stages, which only `make signoff` covers.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs two halves side by side. The RTL half runs the model tests, `signoff run
signoff/icefall_sync.toml --only lock,design,bench,mutants` and `--only coverage` with four
threads, and the clock gate check with its two mutants. The layout half runs the flow through
synthesis, the floorplan, global placement and the scan stitch with its checks (`make ci-flow`),
the floorplan and scan check on the stitched database with its two bad inputs, `signoff run
--early` on the stitched database, the four-state reset simulation on the synthesized netlist and
the SLVT share on the stitched netlist. Detailed placement and the later stages are left to `make
signoff`, which takes hours at this size; on the stitched database, which is not legalized, the
floorplan check leaves out its row-halo item (cells inside the macros' keep-outs), which it judges
on the placed and final databases.

`make signoff` builds the level from a clean checkout to the GDS (`make place`, `cts`,
`global-route`, `route`, `eco`, `finish` and `gds` are its stages), runs `signoff run
signoff/icefall_sync.toml` in every mode and corner, and then the project's own checks on the final
database: the floorplan and scan check with the placed utilization and its pin bad input, the
clock report with extracted parasitics, the SLVT share, the four-state reset simulation and the
scan shift through every chain. Global routing runs six sessions, one corner each: routing with
setup and hold repair at SS (`flow/global_route.tcl`), hold repair at FF in acquire and then in
shift (`flow/grt_hold.tcl`), setup repair at SS again with the hold buffers held
(`flow/grt_setup.tcl`), and hold repair at FF in both modes once more. The ECO stage repairs the
extracted routed database in rounds of one mode and corner each (`flow/eco_settings.tcl`), with a
second SS setup round that reads the first round's new wires. `FINISH_IN=9_route.odb` finishes
without the ECO stage, and `ECO_RULES_ONLY=1` stops the ECO stage after its rule step. `make
signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which the sign-off command writes from a
whole run and its `record` check compares with later runs. A release run (`signoff run signoff/icefall_sync.toml -D
build=build/flow --release`) compares its figures with that record, so the record is written in a
run of its own: the command refuses `--release` with `--record`. `make reports` times the placed
database in every mode at both corners, and `make clock-report` reports insertion delay and skew
per clock, mode and corner.

`make handoff` writes the hand-off views of the final database into build/flow/handoff/: the
GDS with the list of SRAM cells that assembly supplies, the LEF abstract, a Liberty model per mode
at SS and FF, the netlist with and without physical cells, SPEF at SS and FF, and one stand-alone
SDC per mode (doc/integration.rst, hand-off files). `make signoff` builds them ahead of the
sign-off run, and `make handoff-views` copies the small ones into handoff/. `make check-model`
compares each Liberty model with flat timing at the ports.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`),
GNU make, and Python 3 with NumPy and pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

# Icefall-SYNC

Icefall-SYNC is the 802.11ad control-PHY preamble synchronizer of one 60 GHz receive chain. It
takes four chips per cycle from the AFE deserializer, detects the short training field with a
power-normalized differential Golay metric, marks the frame boundary, estimates the carrier offset,
the channel and the symbol timing, and despreads the header and data into 8-bit soft pi/2-DBPSK
symbols on a valid/ready stream. It is one flat block, `icefall_sync`, in ASAP7 at a 1.0 GHz core
clock (SS, 0.63 V, 100 C), with three modes: `acquire`, `track` and `shift`.

![Final database of run r06, after the ECO's rule step and fill (flow/layout_picture.tcl)](runs/layout.png)

The design is **not signed off**. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst) and the review table is
[doc/design_review.rst](doc/design_review.rst).

**RTL freeze** is declared at the RTL of commit 4e0b768, the last commit to change `rtl/`. From
here on an RTL change needs a reason from a report, a review or a failing test. At freeze the 53%
outline gives a die of 248.13 x 166.86 um (41,403 um2), which the sign-off configuration holds as
a goal.

## Targets

The figures below come from the runs named in each row. Run r06
([runs/r06_routed_pass.rst](runs/r06_routed_pass.rst)) is the latest run through sign-off: the RTL
of commit 4e0b768, synthesis and placement by the flow of commit a7ec54d, the tree and routing
with the routing settings of commit e89b5f0, the ECO's rule step of commit d503540 (run by hand:
the build's stage keys predate the committed flow), and the whole sign-off run on its final
database and GDS. Run r07 ([runs/r07_pin_move.rst](runs/r07_pin_move.rst)) is a clean build of
commit ecd01fe to the repaired tree. Later commits change detailed placement (scan-enable repair,
port buffers) and the grid's via arrays, so a clean build differs from r06 from the floorplan on.
r09 is a clean build of commit 7fe4c4d through global routing, r10 a trial of the lockup-latch and
global-route changes on r09's global placement (build folder `build/r10test`), and r11 a clean
build of commit 6368b6d, and r12 a trial of the lockup latches two levels up their tree on r10's
placed database (records in [runs/](runs/)). The bench, mutant and coverage figures come
from r06's sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, acquire, SS | 0 ps at sign-off | -20.2 ps on 2 endpoints (TNS -0.035 ns) | r06 sign-off |
| Setup, track, SS | 0 ps | +198.3 ps | r06 sign-off |
| Setup, shift, SS | 0 ps | -1,396.5 ps on 465 endpoints, all from `scan_en` (unrepaired scan-enable nets; fix committed) | r06 sign-off |
| Hold | 0 ps at SS and FF | -19.4 ps at FF (29 endpoints), -15.4 ps at SS (`scan_in[7]`), in every mode | r06 sign-off |
| Insertion delay | 350 ps; 420 ps for `clk_core` leaves in acquire and track | routed: `clk_core` max 349.3 ps in acquire, 372.6 ps in track, 387.2 ps in shift against 350 (SS, extracted); on r07's tree with the moved `scan_clk` pin, 355.0 ps in shift (placement estimate); on r10's tree 355.8 ps in shift, at lockup latch `scan_lockup_7_0`'s falling edge; with the latches two levels up (r12, held back), 349.1 ps in shift and 351.9 ps in acquire, at an SRAM clock pin (placement estimate); every other clock under 350 | r06 own check, r07, r10, r12 |
| Skew per domain, rate modes | 80 ps | routed: `clk_core` 88.7 ps at SS, 74.0 ps at FF (extracted); r07's tree 54.2 ps at SS (placement estimate) | r06 own check, r07 |
| Clock-pin slew | 60 ps at TT (kit limit) | 98.4 ps at `scan_lockup_7_1/CLK`, one of 19,847 pins | r06 sign-off |
| SLVT share | at most 32% of cells | 2.7% (3,662 of 134,319 cells) | r06 final |
| Utilization at floorplan | 53% | 53.0% (61.6% final) | r06 |
| Outline | 3:2 | core 243.81 x 162.54 um, die 248.13 x 166.86 um | r06 |
| Placed cells | about 50,000 | 134,319 final (taps aside); 122,478 synthesized | r06 |
| `CHEST_TAPS` | 48 to 80, nearest 50,000 cells | 48 | r01, r02 |
| Track cycles per 1,000 groups | at most 1,000 | 1,000 | bench `test=workload` |
| FIFO overflows | 0 | 0 | bench `test=workload` |
| Rate switch | within 16 `clk_fast` cycles | longest `sym_clk` interval 8 ns to track, 4 ns back (clock stopped 7.5 and 3.5 ns); passes on the synthesized and the final netlist in gate-level simulation | bench `test=rate_switch`, r06 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 95% | r06 sign-off |
| Coverage, lines and branches | 90% | 99.5% and 99.1% | r06 sign-off |
| Global-route overflow | none | none (20.3% of resources) | r06 |
| Detailed-route violations | none | none after the ECO's rule step; sign-off's routing check finds no open, short or rule break | r06 |
| DRC (kit deck) | none | 251 M6.W.2 and 8 M4.S.2 markers in 85 of 425 windows; the 8 lie at the SRAM abstracts' own pin gaps ('tool:' row) | r06 sign-off |
| Static IR drop | 3% per rail | 1.11% VDD, 1.56% VSS | r06 sign-off |
| Power | - | 91.0 mW at TT on the workload (46.2 mW the SRAMs' assumed power) | r06 sign-off |
| Routing layers | signals M2 to M7, power M8 and M9 | no net above M7 | r06 sign-off |

`icefall_sync` is the only level, so its timing is flat.

## Status

Closed work: the specification, interface and review table, the bit-exact reference model with its
generated cases, the full RTL (frozen), the self-checking testbench (twelve runs), the constraints
for the three modes, and the flow in make stages from synthesis through scan, placement, the
designed clock tree, repair rounds, global and detailed routing, the ECO's rule step, fill, the
final database and the GDS, all run in r06 and followed by a whole sign-off run in the three modes
at SS, TT and FF. That run passed 16 checks, among them `routing`, `lvs` (traced: the kit has no
LVS deck), `ir`, `power`, `gatesim` (every bench run on the synthesized and the final netlist),
`rtl`, `equiv`, `structure`, `crossings`, `constrained`, `exceptions`, `sdc`, `coverage` and
`mutants`. The project's own checks ran on r06's final netlist and database: the floorplan and scan
check, the four-state reset simulation, the SLVT share and the scan shift through all eight chains
pass; the clock report misses (below). Each of the project's checks is seen to fail on a bad input
(the floorplan check also on r04's database, whose corner pins reached outside the die).

The verdict is SIGNOFF FAIL. Open work, with every miss in [signoff/pending](signoff/pending):

- No single `make signoff` has yet run from a clean checkout to the end. r06's later stages ran by
  hand on a build whose keys predate the committed flow. r09 ([runs/r09_clean_build.rst](runs/r09_clean_build.rst)),
  a clean build of commit 7fe4c4d, reached global routing and was stopped early in detailed
  routing. r11 ([runs/r11_clean_build.rst](runs/r11_clean_build.rst)), a clean build of commit
  6368b6d, routed with no violation in 2 h 3 min (five iterations; r06 left 33 markers after 20
  iterations in 4 h 41 min) and stopped in its ECO stage, whose first round read -72.8 ps of
  setup on the extracted routed database (+0.8 ps at global route; cause not traced) and was
  routing a repair of 21 resized cells; it is taken on from there (`make
  signoff THREADS=8` in its build: the stages are content-keyed, and main's keyed files through
  routing equal its commit's). Each ECO round that repairs anything pays for a detailed route of
  the whole block (r06's rule step: 2 h 10 min), so a whole run spans more than one working
  session.
- Shift setup (-1.397 ns in r06) and the electrical check's slew and capacitance: the scan-enable
  nets were never repaired in r06, because the flow's acquire constraints hold `scan_en` and
  `scan_mode` at 0 and the timer gives a constant net no slew. Electrical repair now lifts that
  case analysis, and detailed placement buffers every data port, clock ports aside (42 met logic
  directly in r06); both ran in r09 and r11 (r11 routed, not yet through sign-off).
- Acquire setup (-20.2 ps, 2 endpoints) and hold (-19.4 ps at FF, 29 endpoints; -15.4 ps at SS)
  in r06. Global routing now repairs setup to a margin of 20 ps and hold to 10 ps at SS, then hold
  to 10 ps at FF in a session of its own, so that the ECO's rounds find little to repair.
- DRC in the kit's deck: M6.W.2 at the via stacks from the M5 straps to the M8 mesh (the arrays are
  now held to six rows, tried on a floorplan). M4.S.2 is listed with a reason that starts with
  'tool:': the kit's SRAM abstracts draw 80 of their 314 signal pins 24 nm from their own supply
  stripe on the same M4 track (320 such gaps in the 12 SRAMs), and the GDS keeps the SRAMs' LEF
  pins, so the deck marks each gap inside the black box. All 8 of r06's markers lie at such gaps;
  `make check-final-sram-gaps` (scripts/sram_pin_gaps.py) stands in, failing on any M4.S.2 marker
  elsewhere. A `signoff run --only lvs` on a GDS of r06 streamed without the SRAMs' pins passed
  too (the command takes a black box as its LEF pins); the GDS keeps them so that the deck sees
  the wires' spacing to them.
- Clock-pin slew at `scan_lockup_7_1/CLK` (98.4 ps at TT against 60 in r06): the latch hung on a
  net driven from 122 um away. The scan stitch now places each lockup latch at its launching flop
  and the tree stage lifts it only where the driver ahead is within 50 um (in r11's tree too); the
  ECO's rule step moves such a latch on a database built before that.
- Core clock skew on the routed tree, 88.7 ps at SS against 80 in r06, and shift's insertion
  delay: 387.2 ps routed in r06; on r10's tree (placement estimate) 355.8 ps against 350, where the
  latest leaf is the falling edge at lockup latch `scan_lockup_7_0`. Lifting a lockup latch up to
  two levels (commit 4b5d41c, run r12) gave 349.1 ps in shift and 54.3 ps of `clk_core` skew at
  SS (placement estimate), with 0.9 ps to spare before routing; it is held back (commit 70f0f1c)
  until r11, which keeps the one-level lift, is through.
- The design has 2.7 times the planned 50,000 cells (records r01 and r02); the `size` check's
  ceiling of 1.5 times the locked 100,000 holds (122,478 synthesized).
- `make ci` runs an RTL half and a layout half side by side and leaves out detailed placement.
  The landed CI of commit ecd01fe passed in 1,070 s (17.8 minutes), inside the aim of 20; the
  landed CI of commit 7fe4c4d took 1,181 s. `make ci THREADS=4 CI_RTL_THREADS=3` on a fresh clone
  of commit 6368b6d with an empty home passed in about 26 minutes beside an eight-thread run.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs two halves side by side. The RTL half runs the model tests, `signoff run
signoff/icefall_sync.toml --only lock,design,bench,mutants` and `--only coverage` with four
threads. The layout half runs the flow through synthesis, the floorplan, global placement and the
scan stitch with its checks (`make ci-flow`), the floorplan and scan check on the stitched database
with its bad-input case, `signoff run --early` on the stitched database, the four-state reset
simulation on the synthesized netlist and the SLVT share on the stitched netlist. Detailed
placement and the later stages are left to `make signoff`, which takes hours at this size; on the
stitched database, which is not legalized, the floorplan check leaves out its row-halo item (cells
inside the macros' keep-outs), which it judges on the placed and final databases.

`make signoff` builds the level from a clean checkout to the GDS (`make place`, `cts`,
`global-route`, `route`, `eco`, `finish` and `gds` are its stages), runs `signoff run
signoff/icefall_sync.toml` in every mode and corner, and then the project's own checks on the final
database: the floorplan and scan check with the placed utilization, the clock report with extracted
parasitics, the SLVT share, the four-state reset simulation, the scan shift through every chain,
and the SRAM pin-gap check that stands in for the drc item listed with a 'tool:' reason (with its
bad input). Global routing runs two sessions, one corner each: routing with setup and hold
repair at SS (`flow/global_route.tcl`), then hold repair at FF (`flow/grt_hold.tcl`).
`FINISH_IN=9_route.odb` finishes without the ECO stage, and `ECO_RULES_ONLY=1` stops the ECO stage after its rule step. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which the sign-off command writes from a whole run and its `record` check compares with later runs. `make reports` times the placed database in
every mode at both corners, and `make clock-report` reports insertion delay and skew per clock,
mode and corner.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`),
GNU make, and Python 3 with NumPy and pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

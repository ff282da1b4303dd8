# Icefall-SYNC

Icefall-SYNC is the 802.11ad control-PHY preamble synchronizer of one 60 GHz receive chain. It
takes four chips per cycle from the AFE deserializer, detects the short training field with a
power-normalized differential Golay metric, marks the frame boundary, estimates the carrier offset,
the channel and the symbol timing, and despreads the header and data into 8-bit soft pi/2-DBPSK
symbols on a valid/ready stream. It is one flat block, `icefall_sync`, in ASAP7 at a 1.0 GHz core
clock (SS, 0.63 V, 100 C), with three modes: `acquire`, `track` and `shift`.

![Routed database of run r06 after detailed routing, before fill (flow/layout_picture.tcl)](runs/layout.png)

The design is **not signed off**. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst) and the review table is
[doc/design_review.rst](doc/design_review.rst).

**RTL freeze** is declared at the RTL of commit 4e0b768, the last commit to change `rtl/`. From
here on an RTL change needs a reason from a report, a review or a failing test. At freeze the 53%
outline gives a die of 248.13 x 166.86 um (41,403 um2), which the sign-off configuration holds as
a goal.

## Targets

The figures below come from the runs named in each row. Run r06
([runs/r06_routed_pass.rst](runs/r06_routed_pass.rst)) is the latest: the RTL of commit 4e0b768,
synthesis and placement by the flow of commit a7ec54d, the tree and routing with the routing
settings of commit e89b5f0. Later commits change the trunk's routing rule, the ECO stage, the
`scan_clk` pin and CI, so a clean build differs from r06 from the floorplan on. r05 and earlier
runs are in `runs/`. The bench, mutant and coverage figures come from `signoff run` (CI and
coverage runs on those commits).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, acquire, SS | 0 ps at sign-off | -22.0 ps (TNS -0.26 ns, 74 endpoints) at global route after its repair (router estimate); +0.1 ps after the tree's repair rounds; no extracted timing yet | r06 |
| Setup, track, SS | 0 ps | +252.6 ps at placement | r05 |
| Setup, shift, SS | 0 ps | +272.1 ps after the tree's repair rounds | r06 |
| Hold | 0 ps at SS and FF | +8.9 ps acquire FF, +10.0 ps shift FF, +14.7 ps acquire SS after the tree's repair rounds; +1.8 ps at SS at global route after its repair | r06 |
| Insertion delay | 350 ps; 420 ps for `clk_core` leaves in acquire and track | `clk_core` max 352.3 ps in acquire, 376.3 ps in track, 355.0 ps in shift against 350 (SS, placement estimate, new `scan_clk` pin; r06: 391.3 ps in shift); every other clock under 350 | r07 |
| Skew per domain, rate modes | 80 ps | `clk_core` 54.2 ps in acquire and track at SS, 39.0 ps at FF | r07 |
| SLVT share | at most 32% of cells | 0.7% (871 cells) placed | r06 |
| Utilization at floorplan | 53% | 53.0% (58.8% placed) | r06 |
| Outline | 3:2 | core 243.81 x 162.54 um, die 248.13 x 166.86 um | r06 |
| Placed cells | about 50,000 | 128,331 (taps aside) | r06 |
| `CHEST_TAPS` | 48 to 80, nearest 50,000 cells | 48 | r01, r02 |
| Track cycles per 1,000 groups | at most 1,000 | 1,000 | bench `test=workload` |
| FIFO overflows | 0 | 0 | bench `test=workload` |
| Rate switch | within 16 `clk_fast` cycles | longest `sym_clk` interval 8 ns to track, 4 ns back (clock stopped 7.5 and 3.5 ns); passes on the synthesized and the tree netlist in gate-level simulation | bench `test=rate_switch`, r05 |
| Mutants caught | 26 of 30, and 14 of 20 in control | passed | `signoff --only mutants` |
| Coverage, lines and branches | 90% | passed | `signoff --only coverage` |
| Global-route overflow | none | none (20.3% of resources) | r06 |
| Detailed-route violations | none | 33 router markers after its 20 iterations, all Rect Only on the trunk nets | r06 |
| Static IR drop | 3% per rail | not measured: no final database | - |
| Routing layers | signals M2 to M7, power M8 and M9 | held by the floorplan check | r06 |

`icefall_sync` is the only level, so its timing is flat.

## Status

Closed work: the specification, interface and review table, the bit-exact reference model with its
generated cases, the full RTL (frozen), the self-checking testbench (twelve runs), the constraints
for the three modes, and the flow in make stages from synthesis through scan, placement, the
designed clock tree, repair rounds, global and detailed routing, all run in r06. On the tree
database of r06 the sign-off logic checks `rtl`, `equiv`, `structure` and `crossings` pass; on that
of r05, `gatesim` passed with every bench run on the synthesized and the tree netlist. The
project's own checks run: the floorplan and scan check, the four-state reset simulation, the SLVT
share, the clock report, and the scan shift through all eight chains. Each is seen to fail on a bad
input (the floorplan check also on r04's database, whose corner pins reached outside the die).

Open work, with every miss in [signoff/pending](signoff/pending):

- Detailed routing of r06 ended after its 20 iterations with 33 markers, all Rect Only on the seven trunk nets, whose rule
  doubled the width as well as the spacing (a width in no layer's width table). Global routing now
  gives the trunk double spacing only, and the ECO stage begins by moving those nets to such a rule
  and routing them again; neither has run on a routed database. Detailed routing takes about four hours at this size with
  eight threads.
- No whole sign-off run on a final database yet, so timing on extracted parasitics, electrical
  rules, IR drop, power, DRC and LVS are not measured. The ECO stage, whose first step now moves
  the trunk nets to a rule of double spacing only and routes them again, has not run; the fill,
  final database and GDS stages ran only on the tree database of r05.
- Acquire setup at global route misses by 22.0 ps (74 endpoints) in the `preamble_det` squares,
  the `chan_est` products, the derotator and the chip replicas.
- Shift insertion delay of `clk_core` is 355.0 ps against 350 at SS in r07, which put `scan_clk`
  beside the clock control (391.3 ps in r06, whose pin stood 62 um away); the scan gate and the
  trunk are where the last 5 ps are to be found ([runs/r07_pin_move.rst](runs/r07_pin_move.rst)).
- The four-state reset simulation and the scan shift have run on stitched netlists with the
  `scan_out` gate (36 of 36; all eight chains), not yet on a final netlist.
- The design has 2.6 times the planned 50,000 cells (records r01 and r02).
- `make ci` runs an RTL half and a layout half side by side and leaves out detailed placement.
  The landed CI of commit ecd01fe passed in 1,070 s (17.8 minutes), inside the aim of 20.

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
parasitics, the SLVT share, the four-state reset simulation and the scan shift through every chain.
`FINISH_IN=9_route.odb` finishes without the ECO stage. `make reports` times the placed database in
every mode at both corners, and `make clock-report` reports insertion delay and skew per clock,
mode and corner.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`),
GNU make, and Python 3 with NumPy and pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

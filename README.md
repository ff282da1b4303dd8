# Icefall-SYNC

Icefall-SYNC is the 802.11ad control-PHY preamble synchronizer of one 60 GHz receive chain. It
takes four chips per cycle from the AFE deserializer, detects the short training field with a
power-normalized differential Golay metric, marks the frame boundary, estimates the carrier offset,
the channel and the symbol timing, and despreads the header and data into 8-bit soft pi/2-DBPSK
symbols on a valid/ready stream. It is one flat block, `icefall_sync`, in ASAP7 at a 1.0 GHz core
clock (SS, 0.63 V, 100 C), with three modes: `acquire`, `track` and `shift`.

![Clock-tree database of run r05, with the placement density](runs/layout.png)

The design is **not signed off**. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst) and the review table is
[doc/design_review.rst](doc/design_review.rst).

**RTL freeze** is declared at the RTL of commit 4e0b768, the last commit to change `rtl/`. From
here on an RTL change needs a reason from a report, a review or a failing test. At freeze the 53%
outline gives a die of 248.13 x 166.86 um (41,403 um2), which the sign-off configuration holds as
a goal.

## Targets

The figures below come from the runs named in each row. Run r05
([runs/r05_first_full_pass.rst](runs/r05_first_full_pass.rst)) is the latest, on the RTL of commit
4e0b768 and the flow of commit 22d85d1; r02 and r04 are earlier placements and trees. Later
commits change synthesis and the scan stitch, so the layout figures are not yet those of the
current flow. The bench,
mutant and coverage figures come from `signoff run` (CI and coverage runs on those commits).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, acquire, SS | 0 ps at sign-off | -55.9 ps (TNS -0.54 ns, 89 endpoints) at global route after its repair; +0.1 ps after the tree's repair rounds | r05 |
| Setup, track, SS | 0 ps | +252.6 ps at placement | r05 |
| Setup, shift, SS | 0 ps | +275.2 ps after the tree's repair rounds | r05 |
| Hold | 0 ps at SS and FF | +9.5 ps acquire FF, +10.0 ps shift FF, +23.5 ps at SS after the tree's repair rounds; -8.3 ps at SS after the global-route repair | r05 |
| Insertion delay | 350 ps; 420 ps for `clk_core` leaves | `clk_core` max 353.9 ps in acquire, 377.9 ps in track, 387.3 ps in shift (SS, placement estimate) | r05 |
| Skew per domain | 80 ps | `clk_core` 88.8 ps in acquire and track, 90.2 ps in shift (SS); 57.1 ps at FF | r05 |
| SLVT share | at most 32% of cells | 0.9% (1,095 cells) placed | r05 |
| Utilization at floorplan | 53% | 53.0% (58.9% placed) | r05 |
| Outline | 3:2 | core 243.81 x 162.54 um, die 248.13 x 166.86 um | r05 |
| Placed cells | about 50,000 | 128,010 (plus taps) | r05 |
| `CHEST_TAPS` | 48 to 80, nearest 50,000 cells | 48 | r01, r02 |
| Track cycles per 1,000 groups | at most 1,000 | 1,000 | bench `test=workload` |
| FIFO overflows | 0 | 0 | bench `test=workload` |
| Rate switch | within 16 `clk_fast` cycles | longest `sym_clk` interval 8 ns to track, 4 ns back (clock stopped 7.5 and 3.5 ns); passes on the synthesized and the tree netlist in gate-level simulation | bench `test=rate_switch`, r05 |
| Mutants caught | 26 of 30, and 14 of 20 in control | passed | `signoff --only mutants` |
| Coverage, lines and branches | 90% | passed | `signoff --only coverage` |
| Global-route overflow | none | none (19.6% of resources) | r05 |
| Detailed-route violations | none | 186 router markers after 9 iterations, mostly Rect Only on M5 and M4; routing stopped unfinished | r05 |
| Static IR drop | 3% per rail | not measured: no final database | - |
| Routing layers | signals M2 to M7, power M8 and M9 | held by the floorplan check | r05 |

`icefall_sync` is the only level, so its timing is flat.

## Status

Closed work: the specification, interface and review table, the bit-exact reference model with its
generated cases, the full RTL (frozen), the self-checking testbench (twelve runs), the constraints
for the three modes, and the flow in make stages from synthesis through scan, placement, the
designed clock tree, repair rounds and global routing, all run in r05. The later stages are written
and `make signoff` runs them all, but of them only detailed routing has run on this design (not to
its end); the fill, final database and GDS stages were tried on the tree database, and the ECO
stage has not run. On the tree database of r05 the sign-off
logic checks `crossings`, `equiv`, `structure` and `gatesim` pass, the last with every bench run on
the synthesized and the tree netlist. The project's own checks run: the floorplan and scan check,
the four-state reset simulation, the SLVT share, the clock report, and the scan shift through all
eight chains (passes on the tree netlist of r05). Each is seen to fail on a bad input (the floorplan
check also on r04's database, whose corner pins reached outside the die).

Open work, with every miss in [signoff/pending](signoff/pending):

- Detailed routing of r05 was stopped unfinished: from 34,087 markers after its first
  iteration it reached 186 after 9, mostly Rect Only on M5 and M4, which point at fixed shapes
  (the via stacks of the clock nets held to M6 and M7, or the edge pins). It takes over three
  hours at this size.
- No final database, GDS or full sign-off run yet, so timing on extracted parasitics, electrical
  rules, IR drop, power, DRC and LVS are not measured, and the ECO stage has not run.
- The sign-off `rtl` check failed on 2,133 registers of r05's tree netlist: Yosys's memory pass
  joined neighbouring words of the unpacked arrays, so flops carried RTL names that meant other
  bits. The four-state reset simulation failed 5 of 36 checks on the same netlist: `scan_out[6:0]`
  was unknown after reset, because seven chains end on flops without a reset. Synthesis now maps the
  arrays word by word (`memory -nowiden -nordff` ahead of `synth`, which passed all `rtl` items on a
  netlist without layout), and the stitch gates each `scan_out` with `scan_mode`. Both came after
  r05: with them the flow through placement and its CI checks pass (synthesis, placement, `make
  ci-flow`, the floorplan and scan check, `signoff --early` on the stitched database, the four-state
  reset simulation, 36 of 36, and the scan shift through all eight chains on the stitched netlist),
  but the tree, routing and the two checks on a final netlist have not run yet.
- Acquire setup at global route misses by 55.9 ps, in the `preamble_det` squares and the
  `chan_est` products behind valid and select fan-outs; `clk_core` skew is 89 ps against 80 and
  shift insertion delay 387 ps against 350.
- The design has 2.6 times the planned 50,000 cells (records r01 and r02).
- `make ci` took 45 minutes on a fresh clone with eight threads (commit 299cf37), against an aim of
  20; the coverage run now adds about two minutes.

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

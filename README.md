# Icefall-SYNC

Icefall-SYNC is the 802.11ad control-PHY preamble synchronizer of one 60 GHz receive chain. It
takes four chips per cycle from the AFE deserializer, detects the short training field with a
power-normalized differential Golay metric, marks the frame boundary, estimates the carrier offset,
the channel and the symbol timing, and despreads the header and data into 8-bit soft pi/2-DBPSK
symbols on a valid/ready stream. It is one flat block, `icefall_sync`, in ASAP7 at a 1.0 GHz core
clock (SS, 0.63 V, 100 C), with three modes: `acquire`, `track` and `shift`.

![Final database of run r11 (flow/layout_picture.tcl)](runs/layout.png)

The design is **not signed off**. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst) and the review table is
[doc/design_review.rst](doc/design_review.rst).

**RTL freeze** is declared at the RTL of commit 4e0b768, the last commit to change `rtl/`. From
here on an RTL change needs a reason from a report, a review or a failing test. At freeze the 53%
outline gives a die of 248.13 x 166.86 um (41,403 um2), which the sign-off configuration holds as
a goal.

## Targets

The figures below come from run r11 ([runs/r11_clean_build.rst](runs/r11_clean_build.rst)) unless
a row says otherwise (run r15, a clean build of commit 56739d7, is in Status and in its record): `make signoff THREADS=8` from a fresh clone, whose stage keys are those of
commit 70f0f1c (the RTL of commit 4e0b768), taken on from its ECO stage in a second working
session (the stages are content-keyed), through the GDS, the whole sign-off run in the three modes
at SS, TT and FF, and the project's own checks on its final database. Later commits change the
tree stage (lockup latches up to two levels, commit 4b5d41c again) and global routing (a third
session, commit afb4a59); run r13, a clean build of commit afb4a59, has reached global routing
only. The bench, mutant and coverage figures come from r11's sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, acquire | 0 ps at sign-off | +24.2 ps at SS, +148.1 at TT, +203.5 at FF | r11 sign-off |
| Setup, track | 0 ps | +277.1 ps at SS | r11 sign-off |
| Setup, shift | 0 ps | +310.0 ps at SS | r11 sign-off |
| Hold | 0 ps at SS and FF | +21.2 ps at SS, +0.8 ps at FF in acquire and track; shift at FF -4.4 ps from `u_clock_ctrl.u_want_slow_slow.q` to `scan_out[7]` (1 of 84 output endpoints) | r11 sign-off |
| Insertion delay | 350 ps; 420 ps for `clk_core` leaves in acquire and track | `clk_core` max 346.9 ps in acquire, 371.7 ps in track, 347.8 ps in shift at SS (extracted); every other clock under 127 ps | r11 own check |
| Skew per domain, rate modes | 80 ps | `clk_core` 61.4 ps at SS, 47.6 ps at FF (extracted) | r11 own check |
| Clock-pin slew | 60 ps at TT (kit limit) | 62.7 ps at `u_lane3.write_sum_im[22]/CLK`, one of 19,847 pins | r11 sign-off |
| SLVT share | at most 32% of cells | 3.0% (4,063 of 137,616 cells) | r11 final |
| Utilization at floorplan | 53% | 53.0% (62.3% final) | r11 |
| Outline | 3:2 | core 243.81 x 162.54 um, die 248.13 x 166.86 um | r11 |
| Placed cells | about 50,000 | 137,616 final (taps aside); 122,478 synthesized | r11 |
| `CHEST_TAPS` | 48 to 80, nearest 50,000 cells | 48 | r01, r02 |
| Track cycles per 1,000 groups | at most 1,000 | 1,000 | r11 sign-off (bench `test=workload`) |
| FIFO overflows | 0 | 0 | r11 sign-off (bench `test=workload`) |
| Rate switch | within 16 `clk_fast` cycles | longest `sym_clk` interval 8 ns to track, 4 ns back (clock stopped 7.5 and 3.5 ns); passes on the synthesized and the final netlist in gate-level simulation | bench `test=rate_switch`, r11 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 95% | r11 sign-off |
| Coverage, lines and branches | 90% | 99.5% and 99.1% | r11 sign-off |
| Global-route overflow | none | none | r11 |
| Detailed-route violations | none | none (routing, then the ECO's repair route); sign-off's routing check finds no open, short or rule break | r11 |
| DRC (kit deck) | none | 8 M4.S.2 markers, all at the SRAM abstracts' own pin gaps ('tool:' row); M6.W.2 none (r06: 251) | r11 sign-off |
| Static IR drop | 3% per rail | 1.49% (10.4 mV) | r11 sign-off |
| Power | - | 91.0 mW at TT on the workload (46.2 mW the SRAMs' assumed power) | r11 sign-off |
| Routing layers | signals M2 to M7, power M8 and M9 | no net above M7 | r11 sign-off |

`icefall_sync` is the only level, so its timing is flat.

## Status

Closed work: the specification, interface and review table, the bit-exact reference model with its
generated cases, the full RTL (frozen), the self-checking testbench (twelve runs), the constraints
for the three modes, and the flow in make stages from synthesis through scan, placement, the
designed clock tree, repair rounds, global and detailed routing, the ECO stage, fill, the final
database and the GDS. Run r11 took one `make signoff` from a fresh clone to the GDS, the whole
sign-off run and the project's checks (across two working sessions, resumed by make from its ECO
stage). Its sign-off run passed 23 checks, among them `routing`, `lvs` (traced: the kit has no
LVS deck), `ir`, `power`, `gatesim` (every bench run on the synthesized and the final netlist),
`rtl`, `equiv`, `structure`, `crossings`, `constrained`, `exceptions`, `sdc`, `coverage` and
`mutants`. The project's own checks on its final netlist and database pass: the floorplan and scan
check, the clock report (every clock, mode and corner within its targets), the SLVT share, the
four-state reset simulation, the scan shift through all eight chains, and the SRAM pin-gap check
with its bad input. Each of the project's checks is seen to fail on a bad input (the floorplan
check also on r04's database, whose corner pins reached outside the die).

Run r15 ([runs/r15_clean_build.rst](runs/r15_clean_build.rst)) is the latest: one `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` from an empty build folder to the GDS, the whole sign-off run and
the project's checks, in one working session, with the stages of commit 56739d7. Its verdict is
SIGNOFF FAIL (20 passed). The Targets table below still gives r11's figures except where this list
says otherwise. Open work, with every miss in [signoff/pending](signoff/pending):

- `scan_clk` is open in r15's final database: its port on M5 does not reach
  `u_clock_ctrl.u_scan_gate.u_and/A`, which fails `routing`, `lvs` and `parasitics`. Not traced.
- Setup in acquire at SS: -5.1 ps on 2 of 40,377 endpoints (`u_lane0.sum_index[5]` to
  `u_preamble_det.select_q[4]`), after the ECO's slew repair (21 buffers). Not traced.
- `scan_clk` has no port buffer (`electrical`): a buffer there took shift's `clk_core` leaf to
  361.2 ps against 350 in trial r14; r15 reads 347.3 ps without it. `clk_fast` now has one.
- M4.S.2, listed with a reason that starts with 'tool:': the kit's SRAM abstracts draw 80 of
  their 314 signal pins 24 nm from their own supply stripe on the same M4 track, and the GDS
  keeps the SRAMs' LEF pins, so the deck marks each gap inside the black box. Tried again with
  signoff 1.6d on r15: the same 8 markers. `make check-final-sram-gaps`
  (scripts/sram_pin_gaps.py) stands in, failing on any M4.S.2 marker elsewhere.
- Closed by r15: clock-pin slew (30.4 ps against 60), the slew and capacitance misses, shift
  output hold at FF (+3.9 ps), and the record (runs/signoff.csv is r15's).
- r15's project checks pass: floorplan and scan (898 checks), clock report (`clk_core` 365.6 ps
  acquire, 388.7 track, 347.3 shift at SS, skew 64.1 ps), SLVT 3.2%, four-state reset 36/36,
  scan shift 8/8, SRAM gaps. The layout picture is still r11's.
- The design has 2.8 times the planned 50,000 cells (137,974 placed in r15).
- `make ci` runs an RTL half and a layout half side by side and leaves out detailed placement
  (a clean clone of commit 56739d7 ran `.ci/run` in 10 min 32 s).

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
bad input). Global routing runs three sessions, one corner each: routing with setup and hold
repair at SS (`flow/global_route.tcl`), then hold repair at FF (`flow/grt_hold.tcl`), then setup
repair at SS again with the hold buffers held (`flow/grt_setup.tcl`).
`FINISH_IN=9_route.odb` finishes without the ECO stage, and `ECO_RULES_ONLY=1` stops the ECO stage after its rule step. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which the sign-off command writes from a whole run and its `record` check compares with later runs. `make reports` times the placed database in
every mode at both corners, and `make clock-report` reports insertion delay and skew per clock,
mode and corner.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`),
GNU make, and Python 3 with NumPy and pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

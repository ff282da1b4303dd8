# Icefall-SYNC

Icefall-SYNC is the 802.11ad control-PHY preamble synchronizer of one 60 GHz receive chain. It
takes four chips per cycle from the AFE deserializer, detects the short training field with a
power-normalized differential Golay metric, marks the frame boundary, estimates the carrier offset,
the channel and the symbol timing, and despreads the header and data into 8-bit soft pi/2-DBPSK
symbols on a valid/ready stream. It is one flat block, `icefall_sync`, in ASAP7 at a 1.0 GHz core
clock (SS, 0.63 V, 100 C), with three modes: `acquire`, `track` and `shift`.

![Final database of run r17 (flow/layout_picture.tcl)](runs/layout.png)

The design is **not signed off**. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst) and the review table is
[doc/design_review.rst](doc/design_review.rst).

**RTL freeze** is declared at the RTL of commit 4e0b768, the last commit to change `rtl/`. From
here on an RTL change needs a reason from a report, a review or a failing test. At freeze the 53%
outline gives a die of 248.13 x 166.86 um (41,403 um2), which the sign-off configuration holds as
a goal.

## Targets

The figures below come from run r17 ([runs/r17_port_buffer.rst](runs/r17_port_buffer.rst)) where
the Run column says so, and otherwise from earlier runs named there. r17 is run r16's clean build
([runs/r16_clean_build.rst](runs/r16_clean_build.rst)), whose stages are those of commit 6bed3c6
(the RTL of commit 4e0b768), resumed at the pin stage of commit 701cc30 to the GDS, with the whole
sign-off run and the project's checks on its final database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, acquire | 0 ps at sign-off | +27.3 ps at SS, +146.1 at TT, +201.3 at FF | r17 sign-off |
| Setup, track | 0 ps | +287.2 ps at SS | r17 sign-off |
| Setup, shift | 0 ps | +324.1 ps at SS | r17 sign-off |
| Hold | 0 ps at SS and FF | +25.1 ps at SS, +3.6 ps at FF in every mode | r17 sign-off |
| Insertion delay | 350 ps; 420 ps for `clk_core` leaves (through the core clock's mux, in every mode) | `clk_core` max 366.8 ps in acquire, 389.9 ps in track, 366.2 ps in shift at SS (extracted); every other clock under 139 ps | r17 own check |
| Skew per domain, rate modes | 80 ps | `clk_core` 65.4 ps at SS, 61.7 ps at FF (extracted) | r17 own check |
| Clock-pin slew | 60 ps at TT (kit limit) | 29.9 ps at `scan_lockup_7_3/CLK` | r17 sign-off |
| SLVT share | at most 32% of cells | 3.2% (4,438 of 137,970 cells) | r17 final |
| Utilization at floorplan | 53% | 53.0% (62.8% final) | r17 |
| Outline | 3:2 | core 243.81 x 162.54 um, die 248.13 x 166.86 um | r17 |
| Placed cells | about 50,000 | 137,970 final (taps aside); 122,478 synthesized | r17 |
| `CHEST_TAPS` | 48 to 80, nearest 50,000 cells | 48 | r01, r02 |
| Track cycles per 1,000 groups | at most 1,000 | 1,000 | r17 sign-off (bench `test=workload`) |
| FIFO overflows | 0 | 0 | r17 sign-off (bench `test=workload`) |
| Rate switch | within 16 `clk_fast` cycles | longest `sym_clk` interval 8 ns to track, 4 ns back (clock stopped 7.5 and 3.5 ns); passes on the synthesized and the final netlist in gate-level simulation | bench `test=rate_switch` (r11), r17 sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 95% (survivors 23, 24, 26 and 105) in r17's first run; 93% and 100% (survivors 24 and 26) in its second, with the bench of commit 00019e8 | r17 sign-off |
| Coverage, lines and branches | 90% | 99.5% and 99.1% | r17 sign-off |
| Global-route overflow | none | none | r16 |
| Detailed-route violations | none | none (routing, the ECO's repair routes and the pin stage); sign-off's routing check finds no open in 137,678 signal nets, no short and no rule break | r16, r17 |
| DRC (kit deck) | none | 8 M4.S.2 markers, all at the SRAM abstracts' own pin gaps ('tool:' row); M6.W.2 none (r06: 251) | r17 sign-off |
| Static IR drop | 3% per rail | 1.61% on VDD (11.2 mV), 1.42% on VSS | r17 sign-off |
| Power | - | 91.2 mW at TT on the workload (46.2 mW the SRAMs' assumed power) | r17 sign-off |
| Routing layers | signals M2 to M7, power M8 and M9 | no net above M7 | r17 sign-off |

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

Run r17 ([runs/r17_port_buffer.rst](runs/r17_port_buffer.rst)) is the latest: r16's clean build,
resumed at the pin stage of commit 701cc30, which buffers the `scan_clk` port, to the GDS, the whole
sign-off run (SIGNOFF FAIL, 26 passed) and the project's checks. Its only failed item was the
pending row of the `scan_clk` port buffer, which the buffer closed and which is removed. A second
whole run on the same database, with that row gone and the bench of commit 00019e8, ended SIGNOFF
OPEN (27 passed, drc open on the 'tool:' row below); runs/signoff.csv is its record. Open work, with every miss in [signoff/pending](signoff/pending):

- M4.S.2, listed with a reason that starts with 'tool:': the kit's SRAM abstracts draw 80 of
  their 314 signal pins 24 nm from their own supply stripe on the same M4 track, and the GDS
  keeps the SRAMs' LEF pins, so the deck marks each gap inside the black box. Tried again with
  signoff 1.6d on r15, r16 and r17: the same 8 markers. `make check-final-sram-gaps`
  (scripts/sram_pin_gaps.py) stands in, failing on any M4.S.2 marker elsewhere. With the stale
  row removed this is the only open item of r17's sign-off run, so its verdict is OPEN, not a pass.
- The design has 2.8 times the planned 50,000 cells (137,970 placed in r17).
- Mutants: r17's first sign-off run passed the bars with four survivors. Commit 00019e8 adds a
  scan-mode pause to `test=rate_switch` and a late ENABLE inside an STF to `test=apb`, which catch
  23 and 105 (r17's second whole run: 28 of 30 and 20 of 20). 24
  (`~rst_core_n` inverted in the enable of `u_cg_acquire`) and 26 (`u_cg_acquire.test_enable`
  stuck at 1) survive. Both only open the acquire units' clock gate more often (24 also keeps it
  shut through a reset outside ACQUIRE); a scratch bench that ran each beside the unmutated RTL on
  every bench run and a directed reset and disable run saw no port differ, and the tool's proof
  did not finish. This is simulation evidence, not a proof, and no test catches them.
- The bench has twelve runs, the most that sign-off takes, so a new check must join an existing
  run. The scan-mode pause raises `scan_mode` inside a packet, which the interface does not
  promise in operation, and the late-ENABLE check leans on the power levels of the `single` case.
- With random initial values (a scratch run, not sign-off's), the assertion `write_in_time` in
  rtl/chip_buffer.sv fires at 1 ns, before the reset has acted.
- The clock report judges `clk_core` leaves against 420 ps in every mode since commit 701cc30.
  Shift's `clk_core` leaves reach `scan_clk` through the core clock's OR, the mux of the
  requirements' 420 ps case. Against the former 350 ps, shift read 352.0 ps in r16 and reads
  366.2 ps in r17 with the port buffer.
- r17 resumes a clean build at its pin stage. The last single `make signoff` from an empty build
  folder is r15's (commit 56739d7), before the ECO's second setup round and the pin stage.
- The floorplan still places `clk_fast`, `rst_n` and `scan_clk` 12 to 20 nm off their tracks;
  the pin stage moves them. flow/cts.tcl's comment on `scan_clk` still gives the r14 trial that
  held its buffer back, since an edit there reruns every stage from the tree.
- r17's project checks pass: floorplan and scan (898 checks), the clock report (28 lines), SLVT
  3.2%, four-state reset 36/36, scan shift 8/8 and the SRAM pin-gap check with its bad input.
- `make ci` runs an RTL half and a layout half side by side and leaves out detailed placement
  (a clean clone of commit 39280b0 ran `.ci/run` with an empty HOME in 9 min 21 s).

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
`global-route`, `route`, `eco`, `eco-pins`, `finish` and `gds` are its stages), runs `signoff run
signoff/icefall_sync.toml` in every mode and corner, and then the project's own checks on the final
database: the floorplan and scan check with the placed utilization, the clock report with extracted
parasitics, the SLVT share, the four-state reset simulation, the scan shift through every chain,
and the SRAM pin-gap check that stands in for the drc item listed with a 'tool:' reason (with its
bad input). Global routing runs six sessions, one corner each: routing with setup and hold
repair at SS (`flow/global_route.tcl`), hold repair at FF in acquire and then in shift
(`flow/grt_hold.tcl`), setup repair at SS again with the hold buffers held (`flow/grt_setup.tcl`),
and hold repair at FF in both modes once more.
The ECO stage repairs the extracted routed database in rounds of one mode and corner each (`flow/eco_settings.tcl`), with a second SS setup round that reads the first round's new wires. The pin stage (`flow/eco_pins.tcl`) then moves any port pin that lies off its layer's tracks onto the nearest track, buffers the `scan_clk` port, and routes those nets again. `FINISH_IN=9_route.odb` finishes without the ECO stages, and `ECO_RULES_ONLY=1` stops the ECO stage after its rule step. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which the sign-off command writes from a whole run and its `record` check compares with later runs. `make reports` times the placed database in
every mode at both corners, and `make clock-report` reports insertion delay and skew per clock,
mode and corner.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`),
GNU make, and Python 3 with NumPy and pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

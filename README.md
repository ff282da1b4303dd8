# Icefall-SYNC

Icefall-SYNC is the 802.11ad control-PHY preamble synchronizer of one 60 GHz receive chain. It
takes four chips per cycle from the AFE deserializer, detects the short training field with a
power-normalized differential Golay metric, marks the frame boundary, estimates the carrier offset,
the channel and the symbol timing, and despreads the header and data into 8-bit soft pi/2-DBPSK
symbols on a valid/ready stream. It is one flat block, `icefall_sync`, in ASAP7 at a 1.0 GHz core
clock (SS, 0.63 V, 100 C), with three modes: `acquire`, `track` and `shift`.

![Final database of run r18 (flow/layout_picture.tcl)](runs/layout.png)

The design is **signed off by the sign-off command** (SIGNOFF PASS in run r18, all three modes at
SS, TT and FF), with one of the project's own checks unmet: the clock report reads 83.2 ps of
`clk_core` skew at SS against 80 ps (see Status). The specification is [doc/plan.rst](doc/plan.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes are
[doc/integration.rst](doc/integration.rst) and the review table is
[doc/design_review.rst](doc/design_review.rst).

**RTL freeze** is declared at the RTL of commit 4e0b768. Since then one RTL change went in, with
its reason: commit 2084874 makes the assertions of rtl/chip_buffer.sv hold once the reset has
acted, after `write_in_time` fired at 1 ns, before the reset, in a run with random initial values.
Commit 8f24eff does the same for the assertions of five more units, for the same reason.
At freeze the 53% outline gives a die of 248.13 x 166.86 um (41,403 um2), which the
specification's locked limits hold as the most the block may take.

## Targets

The figures below come from run r18 ([runs/r18_closure.rst](runs/r18_closure.rst)): one `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty build folder, whose stages are those of
commit 2084874 (equal in every stage input to the commits up to this README's). The sign-off run
read the configuration of commit 74296da. runs/signoff.csv is its record. The hand-off views in
handoff/ come from the same final database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, acquire | 0 ps at sign-off | +9.0 ps at SS, +138.8 at TT, +199.4 at FF | r18 sign-off |
| Setup, track | 0 ps | +241.8 ps at SS, +367.5 at TT, +380.5 at FF | r18 sign-off |
| Setup, shift | 0 ps | +241.8 ps at SS, +474.2 at TT, +604.4 at FF | r18 sign-off |
| Hold | 0 ps at SS and FF | +24.7 ps at SS, +14.1 at TT, +4.3 at FF, the same in every mode | r18 sign-off |
| Insertion delay | 350 ps; 420 ps for `clk_core` leaves (through the core clock's mux, in every mode) | `clk_core` max 358.5 ps in acquire, 381.6 ps in track, 356.6 ps in shift at SS (extracted); every other clock under 142 ps | r18 own check |
| Skew per domain, rate modes | 80 ps | `clk_core` **83.2 ps at SS (miss)**, 67.4 ps at FF; one leaf, 60.9 ps without it (see Status) | r18 own check |
| Clock-pin slew | 60 ps at TT (kit limit) | 42.2 ps at `scan_lockup_7_3/CLK` | r18 sign-off |
| SLVT share | at most 32% of cells | 3.3% (4,562 of 137,516 cells) | r18 final |
| Utilization at floorplan | 53% | 53.0% (62.8% final) | r18 |
| Outline | 3:2, die at most 41,403 um2 | core 243.81 x 162.54 um, die 248.13 x 166.86 um (41,403 um2) | r18 sign-off |
| Placed cells | about 50,000 (the requirements' estimate) | 137,516 final (fill and taps aside), 122,098 synthesized; the estimate is corrected in the specification (Size): every unit takes four chips a cycle, so its arithmetic is built four times, and the kit's flops and small cells add the rest | r18 sign-off |
| `CHEST_TAPS` | 48 to 80, nearest 50,000 cells | 48 | r01, r02 |
| Track cycles per 1,000 groups | at most 1,000 | 1,000 | r18 sign-off (bench `test=workload`) |
| FIFO overflows | 0 | 0 | r18 sign-off (bench `test=workload`) |
| Rate switch | within 16 `clk_fast` cycles | longest `sym_clk` interval 8 ns to track, 4 ns back (clock stopped 7.5 and 3.5 ns); passes on RTL (bench `test=rate_switch`) and in gate-level simulation of the synthesized and the final netlist | bench (r11), r18 sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% and 100% (survivors 24 and 26; the clock gate check catches both) | r18 sign-off |
| Coverage, lines and branches | 90% | 99.5% and 99.1% | r18 sign-off |
| Global-route overflow | none | none | r18 |
| Detailed-route violations | none | none (route and ECO); sign-off's routing check finds no open in 137,233 signal nets, no short and no rule break | r18 |
| DRC (kit deck) | none | none (the SRAMs are empty cells for assembly) | r18 sign-off |
| Static IR drop | 3% per rail | 2.25% on VDD (15.7 mV), 1.83% on VSS | r18 sign-off |
| Power | - | 91.4 mW at TT on the workload (46.2 mW the SRAMs' assumed power) | r18 sign-off |
| Routing layers | signals M2 to M7, power M8 and M9 | no net above M7 | r18 sign-off |

`icefall_sync` is the only level, so its timing is flat.

## Status

Closed work: the specification, interface, integration notes and review table, the bit-exact
reference model with its generated cases, the full RTL, the self-checking testbench (twelve runs),
the constraints for the three modes, and the flow in make stages from synthesis through scan,
placement, the designed clock tree with both clock port buffers, repair rounds, global and
detailed routing, the ECO stage, fill, the final database and the GDS.

Run r18 took one `make signoff` from an empty build folder to the GDS, the whole sign-off run and
the project's own checks, in 3 h 36 min. Its sign-off run ended `SIGNOFF PASS icefall_sync: 28
passed`, with frozen, antenna, rebuilt, levels, faults and record not applicable. Closed by r18 and
the commits ahead of it:

- The drc item listed with a 'tool:' reason. Its 8 M4.S.2 markers lay between the SRAM abstracts'
  pins and supply stripes, because the stream wrote the abstracts' LEF shapes into the GDS as
  layout. The GDS now leaves each SRAM an empty cell of its name for chip assembly, as the kit's
  own stream does, and drc passes 3 of 3 and lvs 7 of 7. The row and its stand-in
  (scripts/sram_pin_gaps.py) are retired, since they judged shapes that are no longer drawn.
  Spacing to the SRAM pins stays checked by the router and by sign-off's routing check.
- Pins on their tracks from the floorplan; the floorplan check fails on a pin off its track and is
  seen to fail on a bad input (`rst_n` moved 12 nm). The post-route pin stage is gone.
- The `scan_clk` port buffer is made in the tree stage. Shift's `clk_core` reaches 356.6 ps at SS.
- The `write_in_time` assertion holds once the reset has acted (commit 2084874).
- Mutants 24 and 26 (the acquire gate's enable with the core reset inverted, and its test enable
  stuck at 1): the sign-off bench may not reach inside the design, and at the ports both behave as
  the RTL does (every run log equal). `make check-clock-gates` checks every unit gate's enable, test
  enable and gated clock against the power intent of the specification, through the bench with
  `scan_en` pulses, and fails on both (`make check-clock-gates-bad`). They stay survivors of the
  sign-off draw, which does not run this check.
- The size: the specification gives the measured size by unit and the cause of the difference
  from the estimate, and the `placed_cells` row is removed. signoff/pending is empty.
- The project's checks on r18's final database: floorplan and scan 1,114 checks, SLVT 3.3%,
  four-state reset 36 of 36, scan shift through the eight chains 8 of 8, and
  the clock report within its targets on every line but the skew below.
- `[[fault]]` entries for the project's own checks (floorplan settings, clock insertion, SLVT
  share, four-state reset, scan shift, clock gates, and the model check with a shifted arc), each but the last seen failing on its bad input outside
  the release run. They run only with `--release`, which has not been run.

Open:

- Run r19 (this session, not yet a whole sign-off run): `make build/flow/final.gds` from an empty
  build folder on the stages of commit f3cda06, 09:28 to about 12:40, then `make handoff`. ECO
  stage: setup +32.9 ps at SS in acquire, hold +3.8 ps at FF, no slew or capacitance miss. A
  partial sign-off run of r19 (slack and clocks only) passed both: 66 of 66 and 36 of 36 items,
  setup slack +32.9 ps, hold slack +3.8 ps. No other check has run on r19, so every figure in
  Targets and the verdict above stay r18's. `.ci/run` on a clean clone of 259ba1b with an empty
  HOME ran in 8 min 58 s with no failed target.
- Clock report: `clk_core` skew at SS 86.6 ps in acquire and 86.5 ps in track against 80 (r19;
  r18 83.2). Commit f3cda06 hands ungated leaves of small taps to a larger tap, which removed r18's
  early lone leaf, but in r19 the late end sets the skew: the latest leaf is
  `scan_lockup_7_0/CLK` at 392.4 ps (acquire, SS). Its cause has not been traced.
- Hand-off and release 1.0. The Liberty models now carry the block's derates (the delays are
  written as SDF, scaled by the mode's derates and read back before `write_timing_model`), each
  input is timed at the slew its specified driving cell gives, and each clock-to-output arc has an
  earliest-path twin, so hold at an output is timed from the block's earliest path. The committed
  views in handoff/ are r19's (commit 259ba1b). `make check-model` on r19's models still fails:
  10 of 2,244 port figures differ from flat timing by more than 5 ps (r18's models with the former
  writer: 2,044). They are `psel` hold, +11.4 ps at SS and +5.9 ps at FF in every mode, and
  `scan_en` in shift, setup -8.1 and hold +9.9 ps at SS, -5.7 and +5.9 ps at FF; their cause has
  not been found. Every other figure is within 5 ps. The release run (`--release`, with the
  project's faults, now including the model check's shifted arc) has not been run, and no rebuild
  of the committed views from a second clean run has been compared with them.
- Closed this session: with random initial values the assertions of chan_est, derotator,
  despreader, slide_sum and sym_out hold once the reset has acted (commit 8f24eff); a scratch
  Verilator run of the bench (`+verilator+rand+reset+2`, `--x-initial unique`, test `workload`)
  passes 13 of 13 seeds, where `a_offset_known` and `rotate_latency` had fired at 1 ns.
- The bench has twelve runs, the most that sign-off takes, so a new check must join an existing
  run. The scan-mode pause raises `scan_mode` inside a packet, which the interface does not
  promise in operation, and the late-ENABLE check leans on the power levels of the `single` case.
- The clock gate check reads the core reset, the sequencer state and `boundary_valid` from the
  design, so a fault there moves the rule and the gate together. It runs the kit's Verilog cell
  models with no delay.
- `make ci` runs an RTL half and a layout half side by side and leaves out detailed placement
  (a clean clone of commit 552e24b ran `.ci/run` with an empty HOME in 9 min 31 s).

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
whole run and its `record` check compares with later runs. `make reports` times the placed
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

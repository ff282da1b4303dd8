# -----------------------------------------------------------------------------
# icefall_sync.toml : sign-off configuration of the flat block
# -----------------------------------------------------------------------------

include = "signoff/icefall_sync.limits.toml"
design  = "design.json"

# The final database of build/flow by default; an earlier stage's with
# -D final=NAME, another build folder's with -D build=FOLDER
[vars]
final = "final"
build = "build/flow"

[files]
synth = "$build/synth.v"
odb   = "$build/$final.odb"
gds   = "$build/$final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "acquire"
sdc  = ["flow/constraints/acquire.sdc", "flow/constraints/common.sdc", "flow/constraints/functional.sdc", "flow/constraints/crossings.sdc"]

[[mode]]
name = "track"
sdc  = ["flow/constraints/track.sdc", "flow/constraints/common.sdc", "flow/constraints/functional.sdc", "flow/constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc", "flow/constraints/common.sdc", "flow/constraints/shift_ports.sdc", "flow/constraints/crossings.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement, and the scan ports stand in the RTL with their outputs tied low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold each chain across a change of clock domain"

[[allow]]
what   = "unread_input"
names  = [
  "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
  "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
]
reason = "every writable register field lies in bits 15:0 (interface, section 5, register map), so the upper half of the APB3 write data reaches no register"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc_fifo.write_gray", "u_adc_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each through two flops into the other clock"

[[crossing]]
scheme   = "qualified"
from     = ["u_adc_fifo.store*"]
reason   = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.request", "u_reg_cdc.acknowledge"]
reason = "register request and acknowledge levels, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.addr_hold", "u_reg_cdc.write_hold", "u_reg_cdc.wdata_hold", "u_reg_cdc.rdata_hold", "u_reg_cdc.error_hold"]
reason = "register address, data and answer, held while the request and acknowledge levels cross"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "adc_rst_n", "presetn"]
modes  = ["acquire", "track"]
reason = "each reset asserts asynchronously and is released through a synchronizer in every domain it enters"

[[crossing]]
scheme = "other"
from   = ["rst_n", "adc_rst_n", "presetn"]
modes  = ["shift"]
reason = "in scan mode each reset bypasses its synchronizer and is driven by the tester as data"

# =============================================================================
# Coverage
# =============================================================================

[[coverage.exclude]]
module = "chan_est"
text   = ["entry = {"]
reason = "the segment rotation table is a constant ROM written out by scripts/gen_rotation_rom.py; each case arm is a table entry, not a decision, and a packet reaches only the phases that its carrier offset gives"

# =============================================================================
# Hand-off views
# =============================================================================

# make handoff writes them from the final database; the committed copies in
# handoff/ come from run r18
[[rebuilt]]
committed = "handoff/icefall_sync.lef"
built     = "$build/handoff/icefall_sync.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built     = "$build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built     = "$build/handoff/*.sdc"

# =============================================================================
# Faults of the project's own checks
# =============================================================================

# Each own check that sign-off does not make is seen to fail once on a
# planted bad input, in the release run

[[fault]]
name    = "floorplan_settings"
patch   = "tests/faults/floorplan_utilization.patch"
command = "python3 scripts/check_floorplan.py --odb build/flow/final.odb --floorplan-odb build/flow/2_floorplan.odb --settings flow/settings.tcl --chains build/flow/scan_chains.json"
says    = "FLOORPLAN CHECK FAIL"
needs   = ["build/flow/final.odb", "build/flow/2_floorplan.odb", "build/flow/scan_chains.json"]
release = true

[[fault]]
name    = "clock_insertion"
build   = "python3 tests/faults/heavy_clock_spef.py build/flow/final.spef"
command = "make --no-print-directory -o build/flow/final.odb clock-report CLOCK_ODB=build/flow/final.odb CLOCK_SPEF=build/flow/final.spef THREADS=4"
says    = "MISS"
needs   = ["build/flow/final.odb", "build/flow/final.spef", "build/flow/lib/*"]
release = true

[[fault]]
name    = "slvt_share"
build   = "cp tests/cases/slvt_bad.v build/flow/final.v"
command = "python3 scripts/slvt_share.py build/flow/final.v"
says    = "SLVT share 66.7%"
needs   = ["build/flow/final.v"]
release = true

[[fault]]
name    = "reset_x"
build   = "cp tests/cases/reset_x_bad.sv build/flow/final.v"
command = "scripts/reset_x.sh build/flow/final.v build/checks/reset_x_fault"
says    = "unknown after reset"
needs   = ["build/flow/final.v"]
release = true

[[fault]]
name    = "scan_shift"
build   = "sed -i 's/[.]Y(scan_out\\[0\\]))/.Y())/' build/flow/final.v"
command = "scripts/scan_shift.sh build/flow/final.v build/checks/scan_shift_fault"
says    = "chain 0: pattern not returned"
needs   = ["build/flow/final.v"]
release = true

[[fault]]
name    = "acquire_gate_reset"
patch   = "tests/faults/acquire_gate_reset.patch"
command = "scripts/clock_gate.sh rtl build/checks/clock_gate_fault"
says    = "CLOCK GATE CHECK FAIL"
release = true

# The model check on the acquire models with adc_valid's setup arc at SS
# 20 ps later: the check must refuse it
[[fault]]
name    = "model_check"
build   = "python3 scripts/model_shift_arc.py build/flow/handoff/icefall_sync_acquire_ss.lib build/flow/handoff/icefall_sync_acquire_ss.lib --pin adc_valid --type setup_rising --offset 20"
command = "make --no-print-directory check-model MODES=acquire THREADS=4"
says    = "MODEL CHECK acquire ss FAIL"
needs   = ["build/flow/handoff/icefall_sync_acquire_ss.lib", "build/flow/handoff/icefall_sync_acquire_ff.lib", "build/flow/final.v", "build/flow/handoff/icefall_sync_ss.spef", "build/flow/handoff/icefall_sync_ff.spef", "build/flow/lib/*"]
release = true

# -----------------------------------------------------------------------------
# icefall_sync.toml : sign-off configuration of the flat block
# -----------------------------------------------------------------------------

include = ["signoff/icefall_sync.limits.toml", "signoff/icefall_sync_common.toml"]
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
# Hand-off views
# =============================================================================

# make handoff writes them from the final database; the committed copies in
# handoff/ come from run r31 (release 1.3)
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

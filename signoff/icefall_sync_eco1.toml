# -----------------------------------------------------------------------------
# icefall_sync_eco1.toml : sign-off of release 1.1, the false-detection ECO
# -----------------------------------------------------------------------------

include = ["signoff/icefall_sync_eco1.limits.toml", "signoff/icefall_sync_common.toml"]
name    = "icefall_sync_eco1"

# The patched copy of the RTL, bench and cases that make eco1-src prepares
design = "build/eco1/design.json"

[vars]
build = "build/eco1"
base  = "build/flow"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# =============================================================================
# Frozen base
# =============================================================================

# Release 1.0's routed database before fill is the ECO's start. Every 1.0
# cell keeps its master and place. The netlist, the logic and the clock tree
# change by the counter's cells, the decode and read edits, and the 16 new
# flops on a clock_core leaf net. All layers change, since release 1.0 has
# no spare cells. Fill is added after the ECO and was not in the start.
[frozen]
start  = "$base/10_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the netlist, logic and clock tree gain the counter, its decode and its 16 flops, and every layer changes since release 1.0 has no spare cells; fill is placed after the ECO"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# =============================================================================
# Hand-off views
# =============================================================================

# make eco1-handoff writes them from the ECO's final database by release
# 1.0's hand-off rules; make eco1-handoff-views copies the small ones into
# handoff/eco1/
[[rebuilt]]
committed = "handoff/eco1/icefall_sync.lef"
built     = "$build/handoff/icefall_sync.lef"

[[rebuilt]]
committed = "handoff/eco1/*.lib"
built     = "$build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/eco1/*.sdc"
built     = "$build/handoff/*.sdc"

# =============================================================================
# Faults of the project's own checks
# =============================================================================

# The own checks of release 1.0 on the ECO's final database, each seen to
# fail on a planted bad input in the release run

[[fault]]
name    = "floorplan_settings"
patch   = "tests/faults/floorplan_utilization.patch"
command = "python3 scripts/check_floorplan.py --odb build/eco1/final.odb --floorplan-odb build/flow/2_floorplan.odb --settings flow/settings.tcl --chains build/eco1/scan_chains.json"
says    = "FLOORPLAN CHECK FAIL"
needs   = ["build/eco1/final.odb", "build/flow/2_floorplan.odb", "build/eco1/scan_chains.json"]
release = true

[[fault]]
name    = "clock_insertion"
build   = "python3 tests/faults/heavy_clock_spef.py build/eco1/final.spef"
command = "make --no-print-directory BUILD=build/eco1 LIB_DIR=build/flow/lib -o build/eco1/final.odb clock-report CLOCK_ODB=build/eco1/final.odb CLOCK_SPEF=build/eco1/final.spef THREADS=4"
says    = "MISS"
needs   = ["build/eco1/final.odb", "build/eco1/final.spef", "build/flow/lib/*"]
release = true

[[fault]]
name    = "slvt_share"
build   = "cp tests/cases/slvt_bad.v build/eco1/final.v"
command = "python3 scripts/slvt_share.py build/eco1/final.v"
says    = "SLVT share 66.7%"
needs   = ["build/eco1/final.v"]
release = true

[[fault]]
name    = "reset_x"
build   = "cp tests/cases/reset_x_bad.sv build/eco1/final.v"
command = "scripts/reset_x.sh build/eco1/final.v build/checks/reset_x_fault"
says    = "unknown after reset"
needs   = ["build/eco1/final.v"]
release = true

[[fault]]
name    = "scan_shift"
build   = "sed -i 's/[.]Y(scan_out\\[0\\]))/.Y())/' build/eco1/final.v"
command = "scripts/scan_shift.sh build/eco1/final.v build/checks/scan_shift_fault"
says    = "chain 0: pattern not returned"
needs   = ["build/eco1/final.v"]
release = true

# The model check on the ECO's acquire models with adc_valid's setup arc at
# SS 20 ps later: the check must refuse it
[[fault]]
name    = "model_check"
build   = "python3 scripts/model_shift_arc.py build/eco1/handoff/icefall_sync_acquire_ss.lib build/eco1/handoff/icefall_sync_acquire_ss.lib --pin adc_valid --type setup_rising --offset 20"
command = "make --no-print-directory BUILD=build/eco1 LIB_DIR=build/flow/lib check-model MODES=acquire THREADS=4"
says    = "MODEL CHECK acquire ss FAIL"
needs   = ["build/eco1/handoff/icefall_sync_acquire_ss.lib", "build/eco1/handoff/icefall_sync_acquire_ff.lib", "build/eco1/final.v", "build/eco1/handoff/icefall_sync_ss.spef", "build/eco1/handoff/icefall_sync_ff.spef", "build/flow/lib/*"]
release = true

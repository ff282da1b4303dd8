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

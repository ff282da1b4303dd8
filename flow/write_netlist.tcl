# -----------------------------------------------------------------------------
# write_netlist.tcl : a stage's netlist for simulation (STAGE, such as
# 6_placed or 5_scan_stitch)
# -----------------------------------------------------------------------------

source flow/settings.tcl

set build $::env(BUILD)
set stage $::env(STAGE)
read_db $build/$stage.odb

# Physical cells have no logic and no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$stage.v

# -----------------------------------------------------------------------------
# finish.tcl : fill, final database, DEF and netlist
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
set build $::env(BUILD)

read_db $build/$::env(FINISH_IN)

# Every free site of every row takes a filler, so that wells and rails run on.
# The placer matches a filler's threshold implant to its neighbours', so each
# filler comes in all three flavours.
set fillers {}
foreach cell $fill_cells {
  foreach flavour {L R SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db  $build/final.odb
write_def $build/final.def

# Physical cells have no logic and no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# Extracted parasitics for the project's own clock report, written after the
# database since extraction drops the router's patches
source flow/load.tcl
set_wire_models
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

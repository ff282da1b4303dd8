# -----------------------------------------------------------------------------
# repair.tcl : one round of timing repair after the clock tree, in one mode at
# one corner
# -----------------------------------------------------------------------------
#
# Inputs from the environment:
#   REPAIR_IN, REPAIR_OUT  databases read and written (names under BUILD)
#   MODE                   acquire, track or shift
#   CORNER                 slow or fast: the only corner loaded
#   REPAIR                 setup, hold, or "setup hold"
#
# A forwarded clock's latency mixes the corners when both are loaded, which
# gives the stream outputs false hold misses at the fast corner. Each round
# therefore loads one corner, as sign-off does, and the Makefile chains the
# rounds.

source flow/settings.tcl
source flow/load.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set repair $::env(REPAIR)

read_db $build/$::env(REPAIR_IN)
set_wire_models

# Port budgets count from the registers' mean arrival once the tree stands
set ::clock_tree_built 1
foreach file $mode_sdc($mode) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

puts "Repair $repair in $mode at the $corner corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# As at placement, without the crowded cells; hold may take the delay cells
set crowded_cells [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
set delay_cells   [get_lib_cells HB*_ASAP7*]
set_dont_use $crowded_cells
unset_dont_use $delay_cells

# The clock network is the tree's: repair touches data paths only
set hold_margin 10
if {"setup" in $repair} {
  repair_timing -setup -verbose
}
if {"hold" in $repair} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold  {report_worst_slack -min -digits 1}
with_output_to_variable total {report_tns -max -digits 1}
puts "SUMMARY repair $repair $mode $corner | [string trim $setup] | [string trim $hold] | [string trim $total]"

global_connect
write_db $build/$::env(REPAIR_OUT)

# -----------------------------------------------------------------------------
# repair.tcl : one round of timing repair after the clock tree, in one mode at
# one corner
# -----------------------------------------------------------------------------
#
# Inputs from the environment:
#   REPAIR_IN, REPAIR_OUT  databases read and written (names under BUILD)
#   MODE                   acquire, track or shift
#   CORNER                 slow or fast: the only corner loaded
#   REPAIR                 setup, hold, or both; "design" first repairs slew
#                          and capacitance (repair_design)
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

# The clock network is the tree's: repair touches data paths only.
# The tree stage clones each unit clock gate at every tap that has its
# leaves, and the clones share the gate's enable and scan_en: after the
# placement's repair_design, so those nets gained loads that nothing
# buffered. r11 kept them to sign-off: 74 pins over the slew limit at SS,
# the worst u_cg_acquire.u_icg_t5/ENA at 662 ps against 320, and the enable's
# NAND2 (_221477_) at 50.1 fF against 46.1.
set hold_margin 10
if {"design" in $repair} {
  puts "Slew and capacitance before repair: [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count] pins over"
  # repair_design leaves alone a net that case analysis holds constant, and
  # the functional modes hold scan_en low: on r14's first global route it
  # left 50 pins of the scan-enable nets over the limit (up to 755 ps), and
  # repaired them all with 18 buffers once scan_en was free. It is free for
  # this step alone.
  if {$mode ne "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  puts "Slew and capacitance after repair: [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count] pins over"
}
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

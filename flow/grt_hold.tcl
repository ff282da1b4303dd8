# -----------------------------------------------------------------------------
# grt_hold.tcl : hold repair at the fast corner on global-route estimates
# -----------------------------------------------------------------------------

# A session of its own, with the fast corner alone (global_route.tcl says
# why). The estimates come from the global routes that the database keeps.
# Environment: GRT_HOLD_MODE (acquire or shift), GRT_HOLD_IN and GRT_HOLD_OUT
# (databases under BUILD). The Makefile runs it in acquire, then in shift,
# before and after flow/grt_setup.tcl (the Makefile says why):
# r11 had no shift session after the tree's, and sign-off read -4.4 ps of
# output hold at FF in shift, from u_clock_ctrl.u_want_slow_slow.q to
# scan_out[7], where the tree stage's shift round had left it clean.
source flow/settings.tcl
source flow/route_settings.tcl
set ::env(CORNER) fast
source flow/load.tcl

set mode $::env(GRT_HOLD_MODE)
read_db $build/$::env(GRT_HOLD_IN)
set_wire_models
set ::clock_tree_built 1
foreach file $mode_sdc($mode) {
  read_sdc $file
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_min_layer-$max_routing_layer

proc summary {label} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold  {report_worst_slack -min -digits 1}
  puts "SUMMARY grt_hold $label $::mode fast | [string trim $setup] | [string trim $hold]"
}

estimate_parasitics -global_routing
summary routed
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# Delay cells serve hold here, as in the ECO; the crowded small cells stay
# out. The resizer routes the nets that it changes, and legalization moves
# only new and changed cells.
set crowded_cells [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
set delay_cells   [get_lib_cells HB*_ASAP7*]
set_dont_use $crowded_cells
unset_dont_use $delay_cells

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $grt_hold_margin -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -congestion_report_file $build/reports/8_congestion_hold_$mode.rpt

estimate_parasitics -global_routing
summary repaired
report_checks -path_delay min -group_path_count 10 -format end -digits 1

global_connect
write_db $build/$::env(GRT_HOLD_OUT)

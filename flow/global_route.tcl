# -----------------------------------------------------------------------------
# global_route.tcl : global routing, and setup and hold repair on its estimates
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
# One corner a session, as sign-off reads them: with both loaded, a divided
# clock's fast-corner latency takes the slow corner's delay up to its source,
# and r10's first try, with both, read -98.8 ps of hold at global route
# against +17.2 at SS alone. FF hold is repaired in a session of its own
# (grt_hold.tcl), and setup again at SS after it, with the hold buffers held
# (grt_setup.tcl).
set ::env(CORNER) slow
source flow/load.tcl

read_db $build/7_cts.odb
set_wire_models
set ::clock_tree_built 1
foreach file $mode_sdc(acquire) {
  read_sdc $file
}

# =============================================================================
# Layers
# =============================================================================

# Clock nets that drive no register (the trunk, the H-tree and the upper
# levels of the tool's trees) take M6 and M7, the layers that the tree's
# wire estimate assumed. Leaf nets follow the signal range.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_min_layer-$max_routing_layer

# The trunk and the H-tree run at twice the spacing. At twice the width too
# (r05, r06) they kept Rect Only markers to the router's last iteration: that
# width is in no layer's width table, and its joins with default vias are no
# rectangles.
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_core_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Trunk: $trunk_nets nets on the clock_trunk rule"

# Capacity kept free on each layer for the detailed router
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# =============================================================================
# Route
# =============================================================================

global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $build/reports/8_congestion.rpt

# =============================================================================
# Setup on routed estimates
# =============================================================================

# Routed wires are longer than the placement estimate, so setup and hold are
# repaired again at the slow corner. The resizer routes the nets it changes;
# legalization then moves cells, whose nets are routed again.
proc summary {label} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold  {report_worst_slack -min -digits 1}
  with_output_to_variable total {report_tns -max -digits 1}
  puts "SUMMARY global_route $label acquire slow | [string trim $setup] | [string trim $hold] | [string trim $total] | slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"

  # Failing endpoints by unit, the top level of the register's name
  set units {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set unit [lindex [split [get_full_name [$path pin]] .] 0]
    dict incr units $unit
  }
  puts "FAILING $label [lsort -stride 2 -index 1 -integer -decreasing $units]"
}

estimate_parasitics -global_routing
summary routed
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Setup is repaired to a margin: in r09 the repair reached +0.037 ps and the
# legalization and rerouting after it took the estimate to -21.4 ps (r06:
# -22.0 ps, and -20.2 at sign-off). Hold is repaired to a margin at SS here
# and at FF in the next session: r06's routed clock tree, with 54.2 ps of
# skew on the placement estimate and 88.7 ps extracted, left -19.4 ps of hold
# at FF on 29 scan-in pins and -15.4 ps at SS on scan_in[7], where the tree
# stage had reached +9.1 ps. The global routes give the clock nets' wires too.
set crowded_cells [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
set delay_cells   [get_lib_cells HB*_ASAP7*]
set_dont_use $crowded_cells
# Slew and capacitance on the routes' estimate, with the placement's
# margins: the tree's repair rounds estimated wires from placement, and r11
# had no repair_design after the tree at all (flow/repair.tcl says what it
# kept to sign-off)
puts "Slew and capacitance before repair: [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count] pins over"
# scan_en is free for this step alone (flow/repair.tcl says why)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
set_case_analysis 0 [get_ports scan_en]
puts "Slew and capacitance after repair: [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count] pins over"
repair_timing -setup -setup_margin $grt_setup_margin -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $grt_hold_margin -verbose
set_dont_use $delay_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/8_congestion_repaired.rpt

estimate_parasitics -global_routing
summary repaired
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1

global_connect
write_db $build/8_1_global_route.odb

# -----------------------------------------------------------------------------
# global_route.tcl : global routing and setup repair on its estimates
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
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

# Routed wires are longer than the placement estimate, so setup is repaired
# again at the slow corner, the only one loaded. The resizer routes the nets
# it changes; legalization then moves cells, whose nets are routed again.
proc summary {label} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold  {report_worst_slack -min -digits 1}
  with_output_to_variable total {report_tns -max -digits 1}
  puts "SUMMARY global_route $label acquire slow | [string trim $setup] | [string trim $hold] | [string trim $total]"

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

set crowded_cells [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
set_dont_use $crowded_cells
repair_timing -setup -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/8_congestion_repaired.rpt

estimate_parasitics -global_routing
summary repaired
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1

global_connect
write_db $build/8_global_route.odb

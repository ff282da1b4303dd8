# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routing along the global routes
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
set build $::env(BUILD)

read_db $build/8_global_route.odb
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_min_layer-$max_routing_layer

detailed_route -droute_end_iter $route_end_iteration -save_guide_updates -verbose 1 \
  -output_drc $build/reports/9_route_drc.rpt -drc_report_iter_step 1

write_db $build/9_route.odb

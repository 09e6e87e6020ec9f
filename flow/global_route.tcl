source [file dirname [info script]]/backend_settings.tcl

read_corner_libraries
read_db $results_dir/cts.odb
read_built_timing
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

# LAYERS
# Signals and the clock stay on M2 to M7. M8 and M9 carry the power mesh alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
global_route -congestion_report_file $results_dir/congestion.rpt -verbose

# REPAIR ON ROUTES
estimate_parasitics -global_routing
report_corner_slacks

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/congestion_repair.rpt

check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/global_route_limits.rpt
report_clock_skew
report_checks -path_delay max -group_path_count 10 -scenes ss > $results_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes ff > $results_dir/global_route_hold.rpt
report_design_area

write_db $results_dir/global_route.odb

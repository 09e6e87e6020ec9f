source [file dirname [info script]]/backend_settings.tcl

read_corner_libraries
read_db $results_dir/global_route.odb
read_built_timing
set_thread_count $::env(THREADS)

# ROUTE
detailed_route -output_drc $results_dir/detail_route_drc.rpt -droute_end_iter $route_end_iteration \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# VIOLATIONS
# The router writes one block of lines a marker, each starting with "violation type".
set markers 0
if {[file exists $results_dir/detail_route_drc.rpt]} {
  set report [open $results_dir/detail_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "drc violations $markers"

write_db $results_dir/detail_route.odb
write_def $results_dir/detail_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rc_rules -for_timing
report_corner_slacks
report_clock_skew
report_checks -path_delay max -group_path_count 10 -scenes ss > $results_dir/detail_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes ff > $results_dir/detail_route_hold.rpt

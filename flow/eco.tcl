source [file dirname [info script]]/backend_settings.tcl

read_corner_libraries
read_db $results_dir/detail_route.odb
read_built_timing
set_dont_use $dont_use
set_thread_count $::env(THREADS)

# MISSES ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rc_rules -for_timing
set setup_slack [worst_slack -max -scene ss]
set hold_slack [expr {min([worst_slack -min -scene ff], [worst_slack -min -scene ss])}]
with_output_to_variable limits_text {report_check_types -max_slew -max_capacitance -violators -scenes ss}
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits_text]
puts [format "eco: setup %.2f ps, hold %.2f ps, %d slew or load misses" $setup_slack $hold_slack $limit_misses]

# REPAIR
# Only a miss reopens the routed database. The repair then runs inside an incremental
# global route, and the router reroutes the nets whose pins moved.
if {$setup_slack < 0 || $hold_slack < 0 || $limit_misses > 0} {
  global_route -start_incremental
  if {$limit_misses > 0} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  }
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  global_connect
  check_placement -verbose

  extract_parasitics -ext_model_file $rc_rules -for_timing
  report_corner_slacks
} else {
  puts "eco: nothing to repair"
}

write_db $results_dir/eco.odb

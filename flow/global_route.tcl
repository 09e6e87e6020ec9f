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
# Detailed routing starts only from a global route without overflow. The router's closing
# table gives the overfull edges by layer, and its report lists each such edge in a block
# of lines that starts with "violation type". A route whose table can't be found fails.
proc route_overflow {report_file} {
  file delete $report_file
  with_output_to_variable route_text {global_route -congestion_report_file $report_file -verbose}
  puts $route_text
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_text -> horizontal vertical edges]} {
    error "no congestion table in the global route's output"
  }
  set listed 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    while {[gets $report line] >= 0} {
      if {[string match "violation type*" [string trim $line]]} {
        incr listed
      }
    }
    close $report
  }
  return [expr {max($edges, $listed)}]
}

set first_edges [route_overflow $results_dir/congestion.rpt]

# REPAIR ON ROUTES
estimate_parasitics -global_routing
report_corner_slacks

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental

# The repaired block is routed once more in full, so that its guides and the overflow
# come from one whole route.
set final_edges [route_overflow $results_dir/congestion_repair.rpt]
puts "overflow: $first_edges edges after the first route, $final_edges after repair"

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

# A route with overflow is kept under another name for its congestion map, and stops the
# flow.
if {$final_edges > 0} {
  write_db $results_dir/global_route_overflow.odb
  error "global route ends with $final_edges overfull edges"
}
write_db $results_dir/global_route.odb

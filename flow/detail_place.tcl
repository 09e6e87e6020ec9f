source [file dirname [info script]]/settings.tcl

read_libraries
read_db $results_dir/scan_stitch.odb
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin

# LEGALIZE
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ENDPOINTS
# Every endpoint must be timed once the chains are stitched. check_setup only warns,
# so its text is read here.
estimate_parasitics -placement
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock}
if {[regexp {There (is|are) \d+} $setup_text]} {
  puts $setup_text
  error "unconstrained endpoints or unclocked registers after placement"
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 > $results_dir/detail_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $results_dir/detail_place_hold.rpt
report_design_area

write_db $results_dir/detail_place.odb
write_def $results_dir/detail_place.def
write_verilog -remove_cells [list $tap_master] $results_dir/detail_place.v

source [file dirname [info script]]/backend_settings.tcl

read_corner_libraries
read_db $results_dir/eco.odb
read_built_timing

# FILL
# Every row is filled so that each n-well reaches a tap, with fillers of the flavour of
# the cells beside them. Plain fillers are used, since decap cells placed after routing
# can break spacing to the wires.
filler_placement $fill_masters
global_connect
check_placement -verbose

# CHECKS
# The kit's technology LEF has no antenna rules, so there is no antenna check.
drt::check_drc -output_file $results_dir/final_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE AND NETLIST
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $view_remove_cells $results_dir/final.v

# PARASITICS
# OpenROAD extracts the wires from the DEF, as in the ECO and in sign-off. The kit has one
# set of extraction rules, so the two corners' files hold the same values. Both are
# written to keep the hand-off names the same for every kit.
set ::env(EXTRACT_DEF) $results_dir/final.def
set ::env(EXTRACT_SPEF) $results_dir/final_ff.spef
exec openroad -threads $::env(THREADS) -no_splash -exit $project_dir/flow/extract.tcl \
  > $results_dir/final_extract.log 2>@1
file copy -force $results_dir/final_ff.spef $results_dir/final_ss.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/final_$corner.spef
}

# REPORTS
report_corner_slacks
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/final_limits.rpt
report_checks -path_delay max -group_path_count 10 -scenes ss > $results_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes ff > $results_dir/final_hold.rpt
report_design_area

# CLOCK GATE ENABLES
check_gate_enables

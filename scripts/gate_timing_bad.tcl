source [file dirname [info script]]/../flow/backend_settings.tcl

# The final stage's check of the clock gate enables, on the final database with the timing
# of one enable cut. The check must stop with an error.
read_corner_libraries
read_db $results_dir/final.odb
read_built_timing
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/final_$corner.spef
}
set_disable_timing [get_cells u_corr.u_shadow_gate.u_icg] -from CLK -to ENA
if {[catch {check_gate_enables} message]} {
  puts "gate_timing: $message"
  exit 1
}
exit 0

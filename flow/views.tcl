source [file dirname [info script]]/backend_settings.tcl

set view_dir $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set mode_sdc [dict get {func ftm.func.sdc shift ftm.shift.sdc} $mode]

# ONE CORNER
# A session with several corners would give the fast view the slow clock-to-output.
foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_db $results_dir/final.odb
read_spef $results_dir/final_$corner.spef
set ::clock_tree_built 1

if {$::env(VIEW_KIND) eq "sdc"} {
  # CONSTRAINTS AS TIMED
  # The mode's constraints are written back once the tree stands, so that the port
  # budgets carry the register that stands for the mean clock arrival.
  read_sdc $project_dir/constraints/$mode_sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_sdc $view_dir/ftm.$mode.sdc
} else {
  # CONSTRAINTS FOR THE TIMING MODEL
  # The port drivers are left out, because the model would count the clock port's driver
  # into every arc and the level above brings its own.
  set source [open $project_dir/constraints/$mode_sdc]
  set model_sdc [open $view_dir/ftm.$mode.model.sdc w]
  while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $model_sdc $line
    }
  }
  close $source
  close $model_sdc
  read_sdc $view_dir/ftm.$mode.model.sdc
  set_propagated_clock [all_clocks]

  # TIMING MODEL
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ftm_$corner -cell_name $top $view_dir/ftm_$corner.lib

  # ABSTRACT
  if {$corner eq "ss"} {
    write_abstract_lef $view_dir/ftm.lef
  }
}

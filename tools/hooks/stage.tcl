# CHECKS AT THE END OF EACH STAGE
set stage_checks {
  floorplan    {}
  pdn          {}
  scan_swap    {}
  slice        {}
  place        {clocked timed}
  scan_stitch  {}
  detail_place {placement power_grid clocked timed}
}
if {[dict exists $stage_checks $::env(STAGE)]} {
  check_run [dict get $stage_checks $::env(STAGE)]
}

# STAGE
source $::env(STAGE_SCRIPT)

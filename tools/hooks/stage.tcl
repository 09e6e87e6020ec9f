# CHECKS AT THE END OF EACH STAGE
set stage_checks {
  floorplan    {}
  pdn          {}
  scan_swap    {}
  slice        {}
  place        {clocked timed}
  scan_stitch  {}
  detail_place {placement power_grid clocked timed}
  cts          {placement clocked timed}
  global_route {placement clocked timed}
  detail_route {placement routed clocked timed}
  eco          {placement routed clocked timed}
  final        {placement power_grid routed route_violations clocked timed}
}

# MESSAGES LET THROUGH
# From the clock tree on, the stages load the SS and FF libraries together, and the
# checks' own reports, which name no corner, take the first one. The technology LEF's
# density rules on M5 and Pad are held by no routing step and bear on fill alone.
set allowed {}
if {$::env(STAGE) in {cts global_route detail_route eco final}} {
  lappend allowed STA-1556
}
if {$::env(STAGE) in {detail_route eco final}} {
  lappend allowed DRT-9890
}

# In the ECO, a moved SRAM clock pin joins a net whose extracted parasitics lack it, and
# the net's delay is estimated until the router has routed it again and it is extracted.
if {$::env(STAGE) eq "eco"} {
  lappend allowed STA-3192
}
if {[dict exists $stage_checks $::env(STAGE)]} {
  check_run -allow $allowed [dict get $stage_checks $::env(STAGE)]
}

# HOLD REPAIR
# The layout tool's hold repair keeps slack in hand at ends that already meet the margin
# unless it is told to mend only the ends that miss it (help repair_timing:
# -hold_missed_only). flow/backend_settings.tcl gives the reason and the figures.
set hold_repair_options {-hold_missed_only}

# STAGE
source $::env(STAGE_SCRIPT)

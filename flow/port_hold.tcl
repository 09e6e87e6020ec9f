source [file dirname [info script]]/backend_settings.tcl

# PORT HOLD AT THE FAST CORNER
# Sign-off times each corner in a session of its own, and counts an input port's hold from
# the early arrival of the register that it takes as the mean. The layout tool counts it
# from a later arrival (about 24 ps at FF on the layout of 619e28b), so input paths that
# it reads as met can miss at sign-off. OpenROAD times the round's DEF here as sign-off
# does, and lists each input path end under the ECO's hold margin with its slack in ps.
foreach lib $fast_libs {
  read_liberty $lib
}
read_physical
read_def $::env(EXTRACT_DEF)
read_spef $::env(EXTRACT_SPEF)
read_built_timing

set ends [find_timing_paths -path_delay min -from [all_inputs] -slack_max $eco_hold_margin \
  -group_path_count 100000 -endpoint_path_count 1]
set listing [open $::env(PORT_HOLD_LIST) w]
foreach path $ends {
  puts $listing [format "%s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $listing
puts "port hold: [llength $ends] input path ends under $eco_hold_margin ps at FF"

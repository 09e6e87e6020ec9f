source [file dirname [info script]]/backend_settings.tcl

read_corner_libraries
read_db $results_dir/detail_route.odb
read_built_timing
set_dont_use $dont_use
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# SRAM CLOCK PINS ON SHARED LEAVES
# Two SRAMs' 50 fF on one leaf slow its edge past the clock slew limit at the typical
# corner (65 ps for 60 in the sign-off run of 1742ea3). Each SRAM now has a clock gate of
# its own, so no SRAM should sit on a tree buffer; this stays as a guard, and moves every
# SRAM after the first on a leaf to the nearest free-clock leaf that drives registers alone.
proc on_free_clock {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set shared_leaves {}
set register_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers 0
  set macro_pins {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isClocked]} {
      continue
    }
    if {[string match $macro_master_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend macro_pins $iterm
    } else {
      incr registers
    }
  }
  if {[llength $macro_pins] > 1} {
    lappend shared_leaves $output [lrange $macro_pins 1 end]
  } elseif {$registers > 0 && [llength $macro_pins] == 0 && [on_free_clock $inst]} {
    lappend register_leaves $inst $output
  }
}

set moves {}
foreach {leaf pins} $shared_leaves {
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set best_distance inf
    set best_index -1
    foreach {buffer net} $register_leaves {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index [lsearch -exact $register_leaves $net]
      }
    }
    set target [lindex $register_leaves $best_index]
    set register_leaves [lreplace $register_leaves [expr {$best_index - 1}] $best_index]
    lappend moves $iterm $leaf $target
    puts [format "eco: %s/%s moves from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$leaf getName] [$target getName] \
      [expr {$best_distance / double([$block getDefUnits])}]]
  }
}

# ROUNDS
# Each round reads the misses on extracted wires, and only a miss or an SRAM move reopens
# the routed database. The repair and the moves run inside an incremental global route,
# and the router reroutes the nets whose pins moved. Hold is repaired in every round that
# reopens the database, since a move or a repair of slew can take hold from a path that
# met it. A round that leaves misses is followed by another, up to three.
# The wires are extracted by OpenROAD from the round's DEF, as sign-off extracts them. The
# layout tool's own extraction gives long clock trunks less delay: on the release 1.1
# layout it clocked the predictor's gated leaves 9 ps early and read hold at FF as 6.17 ps
# where sign-off read 1.0 ps.
proc measure {} {
  set ::env(EXTRACT_DEF) $::results_dir/eco_round.def
  set ::env(EXTRACT_SPEF) $::results_dir/eco_round.spef
  write_def $::env(EXTRACT_DEF)
  exec openroad -threads $::env(THREADS) -no_splash -exit $::project_dir/flow/extract.tcl \
    > $::results_dir/eco_extract.log 2>@1
  read_spef $::env(EXTRACT_SPEF)
  set ::env(PORT_HOLD_LIST) $::results_dir/eco_port_hold.txt
  exec openroad -threads $::env(THREADS) -no_splash -exit $::project_dir/flow/port_hold.tcl \
    > $::results_dir/eco_port_hold.log 2>@1
  set listing [open $::env(PORT_HOLD_LIST)]
  set port_misses [split [string trim [read $listing]] \n]
  close $listing
  set setup [worst_slack -max -scene ss]
  set hold [expr {min([worst_slack -min -scene ff], [worst_slack -min -scene ss])}]
  with_output_to_variable limits_text {report_check_types -max_slew -max_capacitance -violators -scenes ss}
  set misses [regexp -all -line {\(VIOLATED\)} $limits_text]
  puts [format "eco: setup %.2f ps, hold %.2f ps, %d slew or load misses, %d port hold ends under the margin" \
    $setup $hold $misses [llength $port_misses]]
  list $setup $hold $misses $port_misses
}

# PORT HOLD
# Each input path end that the sign-off's way of timing puts under the margin gets a delay
# cell in front of it, the smallest whose delay at FF covers the shortfall. A shortfall
# beyond the largest cell is left to the next round.
set port_delay_cells {HB1xp67_ASAP7_75t_L 12 HB2xp67_ASAP7_75t_L 19 HB3xp67_ASAP7_75t_L 27 HB4xp67_ASAP7_75t_L 35}
proc delay_ports {misses} {
  foreach line $misses {
    lassign $line pin slack
    set shortfall [expr {$::eco_hold_margin - $slack + 2}]
    foreach {cell delay} $::port_delay_cells {
      if {$delay >= $shortfall} {
        break
      }
    }
    incr ::port_delays
    set load [get_pins [string map {[ \\[ ] \\]} $pin]]
    insert_buffer -buffer_cell $cell -load_pins $load -buffer_name port_hold$::port_delays \
      -net_name port_hold_net$::port_delays
    puts [format "eco: %s, %.2f ps at FF, takes %s" $pin $slack $cell]
  }
}
set port_delays 0

set rounds 0
lassign [measure] setup_slack hold_slack limit_misses port_misses
while {$rounds < 3 && ($setup_slack < 0 || $hold_slack < $eco_hold_margin || $limit_misses > 0
    || [llength $port_misses] > 0 || [llength $moves] > 0)} {
  incr rounds
  global_route -start_incremental
  foreach {iterm leaf target} $moves {
    $iterm disconnect
    $iterm connect $target
    foreach net [list $leaf $target] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set moves {}
  if {$limit_misses > 0} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  }
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0
  }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin {*}$::hold_repair_options
  delay_ports $port_misses
  set_dont_use $hold_delay_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  global_connect
  check_placement -verbose
  lassign [measure] setup_slack hold_slack limit_misses port_misses
}
puts "eco: $rounds rounds"
report_corner_slacks

write_db $results_dir/eco.odb

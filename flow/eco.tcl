source [file dirname [info script]]/backend_settings.tcl

read_corner_libraries
read_db $results_dir/detail_route.odb
read_built_timing
set_dont_use $dont_use
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# SRAM CLOCK PINS ON SHARED LEAVES
# cts.tcl hangs each SRAM on the nearest leaf buffer of the free clock, and two window
# buffer macros can pick the same one. Their 50 fF then slow that leaf's edge past the
# clock slew limit at the typical corner (65 ps for 60 in the sign-off run of 1742ea3), so
# every SRAM after the first on a leaf moves to the nearest free-clock leaf that drives
# registers alone.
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

# MISSES ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rc_rules -for_timing
set setup_slack [worst_slack -max -scene ss]
set hold_slack [expr {min([worst_slack -min -scene ff], [worst_slack -min -scene ss])}]
with_output_to_variable limits_text {report_check_types -max_slew -max_capacitance -violators -scenes ss}
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits_text]
puts [format "eco: setup %.2f ps, hold %.2f ps, %d slew or load misses" $setup_slack $hold_slack $limit_misses]

# REPAIR
# Only a miss or an SRAM move reopens the routed database. The repair and the moves run
# inside an incremental global route, and the router reroutes the nets whose pins moved.
if {$setup_slack < 0 || $hold_slack < 0 || $limit_misses > 0 || [llength $moves] > 0} {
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

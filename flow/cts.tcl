source [file dirname [info script]]/backend_settings.tcl

read_corner_libraries
read_db $results_dir/detail_place.odb
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the eight SRAMs on a macro tree of their own and clock them
# ahead of the registers. Their clock pins are taken off clk here and joined to the
# register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match $macro_master_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins held back"

# TREE
# The branches behind the five unit clock gates are balanced against the free ones.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -balance_levels \
  -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the net of the nearest tree buffer that drives registers alone, so that
# it sees the same arrival as the registers around it. Only buffers on the free clock
# qualify: a branch behind a unit's clock gate stops while that unit is idle, and an SRAM
# hung there would miss the writes and reads of the window buffer and queue.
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

proc leaf_clock_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [concat $::clock_buffers $::clock_root_buffer]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set registers 0
    set others 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[$iterm isClocked]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers > 0 && $others == 0 && [on_free_clock $inst]} {
      lappend leaves $inst $output
    }
  }
  return $leaves
}

set leaves [leaf_clock_buffers]
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best_distance inf
  set best_net NULL
  foreach {buffer net} $leaves {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  $iterm connect $best_net
  puts [format "cts: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best_net getName] [expr {$best_distance / double([$block getDefUnits])}]]
}

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
read_built_timing
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# REPAIR
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# SCAN ENABLE TREE
# scan_en reaches every scan flop and every clock gate. repair_design buffers it as a
# tree, and the stage stops if the port still drives its loads directly.
proc buffer_tree {net depth} {
  global tree_buffers tree_loads tree_depth tree_fanout
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      buffer_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]
    } else {
      incr tree_loads
      set tree_depth [expr {max($tree_depth, $depth)}]
    }
  }
  set tree_fanout [expr {max($tree_fanout, $loads)}]
}
set tree_buffers 0
set tree_loads 0
set tree_depth 0
set tree_fanout 0
buffer_tree [[$block findBTerm $scan_enable_port] getNet] 0
puts "cts: scan_en tree of $tree_buffers buffers, $tree_loads loads, depth $tree_depth, largest fanout $tree_fanout"
if {$tree_buffers == 0} {
  error "scan_en drives its $tree_loads loads with no buffer tree"
}

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_corner_slacks
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 10 -scenes ss > $results_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes ff > $results_dir/cts_hold.rpt
report_design_area

write_db $results_dir/cts.odb

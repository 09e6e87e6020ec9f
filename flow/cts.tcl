source [file dirname [info script]]/backend_settings.tcl

read_corner_libraries
read_db $results_dir/detail_place.odb
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each SRAM has a clock gate of its own that drives its clock pin alone. The tree builder
# would put these gates on a tree of their own and clock them ahead of the registers, so
# their clock inputs are taken off clk here and joined to the register tree once it
# stands.
set macro_gate_pins {}
foreach inst [$block getInsts] {
  if {![string match $macro_master_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} {
      continue
    }
    set gate NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL" || ![string match $clock_gate_pattern [[$gate getMaster] getName]]} {
      error "[$inst getName] is not clocked by a clock gate of its own"
    }
    set clock_pin [$gate findITerm CLK]
    lappend macro_gate_pins $clock_pin
    $clock_pin disconnect

    # The RTL's ICGx1 drives the SRAM's 25 fF with a 200 ps edge from where the placer
    # left it, so the gate is made stronger and set beside the clock pin, outside the
    # halo. Legalization at the end of the stage finds its site.
    $gate swapMaster [$db findMaster $macro_gate_master]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * [$block getDefUnits])}]
    set width [[$gate getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set gate_x [expr {[$box xMin] - $halo - $width}]
    } else {
      set gate_x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
  }
}
puts "cts: [llength $macro_gate_pins] SRAM clock gates held back"

# TREE
# The branches behind the five unit clock gates are balanced against the free ones.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -balance_levels \
  -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# SRAM GATES ON THE REGISTER TREE
# Each SRAM's gate first takes the input net of the nearest tree buffer that drives
# registers alone. Only buffers on the free clock qualify: a branch behind a unit's clock
# gate stops while that unit is idle, and an SRAM hung there would miss the writes and
# reads of the window buffer and queue. Once the tree is timed, the gate moves up that
# buffer's chain of drivers to the net that clocks its SRAM nearest the aimed arrival.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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
foreach iterm $macro_gate_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best_distance inf
  set best_net NULL
  foreach {buffer net} $leaves {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net [[$buffer findITerm A] getNet]
    }
  }
  $iterm connect $best_net
  puts [format "cts: %s/CLK on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [$best_net getName] [expr {$best_distance / double([$block getDefUnits])}]]
}

# SCAN ORDER
# Placement stitched the chains by location alone, so most hops crossed from one clock
# branch to another and needed hold cells for the skew and the derate on the uncommon part
# of the tree. Now that the leaves stand, each chain is stitched again leaf by leaf: a hop
# between two registers of one leaf shares the whole tree. Leaves are cut into eight
# stripes of equal register count by x, and each chain runs north through the west half of
# its stripe and back south through the east half, so that both ends stay near the scan
# pins on the south edge.

proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "scan_in\[$chain\] reaches no scan input"
}

proc chain_tail {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_groups {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set result {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    lappend result [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members]
  }
  return $result
}

# Registers of one leaf in nearest-neighbour order from the last register placed.
proc leaf_path {members x y} {
  set path {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    lappend path [lindex $member 2]
    lassign $member x y
    set members [lreplace $members $best $best]
  }
  return $path
}

set chain_file [open $results_dir/scan_chains.txt w]
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [chain_head $chain]
  lappend tails [chain_tail $chain]
}

set flops {}
set hop_repeaters {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [net_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq "NULL"} {
    error "[$inst getName] has no clock driver"
  }
  lappend flops [list {*}[center $inst] $inst [[$leaf getInst] getName]]
  set si_driver [net_driver [[$inst findITerm SI] getNet]]
  if {$si_driver ne "NULL" && [regexp {^(BUF|INV)} [[[$si_driver getInst] getMaster] getName]]} {
    lappend hop_repeaters [$si_driver getInst]
  }
  [$inst findITerm SI] disconnect
}

# Leaves in order of x, registers of a leaf in order of x, cut into equal stripes.
set ordered {}
foreach group [lsort -real -index 0 [leaf_groups $flops]] {
  lappend ordered {*}[lsort -real -index 0 [lindex $group 2]]
}
set flop_count [llength $ordered]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stripe [lrange $ordered [expr {$chain * $flop_count / $scan_chains}] \
    [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
  set groups [lsort -real -index 0 [leaf_groups $stripe]]
  set west {}
  set east {}
  set counted 0
  foreach group $groups {
    if {$counted < [llength $stripe] / 2} {
      lappend west $group
    } else {
      lappend east $group
    }
    incr counted [llength [lindex $group 2]]
  }

  set order {}
  set x [lindex $stripe 0 0]
  set y 0
  foreach group [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]] {
    set path [leaf_path [lindex $group 2] $x $y]
    lappend order {*}$path
    lassign [center [lindex $path end]] x y
  }

  set previous [lindex $heads $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
  puts "scan chain $chain: [llength $order] flops"
  puts $chain_file "scan chain $chain: [llength $order] flops"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file

# Repeaters that served the old hops alone are removed, from the last of a string back.
set removed 1
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $hop_repeaters {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      lappend kept $inst
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
    }
    incr removed
  }
  set hop_repeaters $kept
}
puts "cts: [llength $hop_repeaters] repeaters of the old hops kept"

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
read_built_timing
estimate_parasitics -placement

# SRAM CLOCK ARRIVAL
# The gate with an SRAM's 25 fF is slower than a tree buffer, so a gate on a leaf's input
# net clocked its SRAM 35 to 45 ps after the registers (580 more hold cells at the SRAM
# inputs), and a fixed two levels higher spread the SRAMs from 126 ps early to 33 ps late
# at SS. Each gate's own delay is measured where it first hangs. It then takes, of the
# input and output nets of the tree buffers on the free clock within $macro_gate_radius um,
# the one whose arrival plus that delay is nearest $macro_clock_advance ps ahead of the
# registers' mean arrival at SS, estimated from placement. Most registers now sit behind
# gates, so leaves on the free clock can be far from an SRAM, while the free trunk is not.
proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match $::clock_gate_pattern [$master getName]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return inf
  }
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}

proc sram_clock_pin {gate} {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isClocked]} {
      return [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  error "[$gate getName] drives no SRAM clock pin"
}

set aimed [expr {[register_mean_arrival] - $macro_clock_advance}]
set radius [expr {$macro_gate_radius * [$block getDefUnits]}]
set free_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [concat $clock_buffers $clock_root_buffer] && [on_free_clock $inst]} {
    lappend free_buffers $inst
  }
}
set tuned {}
foreach iterm $macro_gate_pins {
  set gate [$iterm getInst]
  set sram_pin [sram_clock_pin $gate]
  set gate_delay [expr {[get_property $sram_pin arrival_max_rise] - [net_arrival [$iterm getNet]]}]
  lassign [$gate getLocation] x y
  set best_net NULL
  set best_offset inf
  foreach buffer $free_buffers {
    lassign [$buffer getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > $radius} {
      continue
    }
    foreach pin {A Y} {
      set net [[$buffer findITerm $pin] getNet]
      set offset [expr {[net_arrival $net] + $gate_delay - $aimed}]
      if {abs($offset) < abs($best_offset)} {
        set best_offset $offset
        set best_net $net
      }
    }
  }
  if {$best_net ne "NULL"} {
    $iterm disconnect
    $iterm connect $best_net
  }
  lappend tuned $gate $sram_pin
}
estimate_parasitics -placement
foreach {gate sram_pin} $tuned {
  puts [format "cts: %s/CLK on %s, SRAM clocked %+.1f ps from the aimed arrival at SS" [$gate getName] \
    [[[$gate findITerm CLK] getNet] getName] [expr {[get_property $sram_pin arrival_max_rise] - $aimed}]]
}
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

# TREE BUFFERS AT ROW ENDS
# A row that ends at a macro halo or at the core edge runs its rails on past the last M7
# stitch of each supply, fed from one side only. Tree buffers there set the block's worst
# static drop: 18.9 mV on VSS (2.7%) at clkbuf_5_1__f_clk, 9 um past the last VSS stitch
# of a west channel row, in the release run of 8dfb131. Each tree buffer moves to within
# a quarter of the stitch pitch of the outermost stitches of both supplies in its row.
set stitch_tech_layer [[ord::get_db_tech] findLayer $stitch_layer]
set stitches {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $stitch_tech_layer} {
        continue
      }
      lappend stitches [list $supply [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}

set feed_reach [expr {round($stitch_pitch / 4 * [$block getDefUnits])}]
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]
      || [[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set row_span {}
  foreach span [expr {[dict exists $rows_at $y] ? [dict get $rows_at $y] : {}}] {
    if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
      set row_span $span
    }
  }
  if {$row_span eq {}} {
    continue
  }
  lassign $row_span row_left row_right site_width
  set low $row_left
  set high [expr {$row_right - $width}]
  foreach supply {VDD VSS} {
    set centers {}
    foreach stitch $stitches {
      lassign $stitch name center bottom top
      if {$name eq $supply && $bottom <= $y && $y <= $top && $row_left <= $center && $center <= $row_right} {
        lappend centers $center
      }
    }
    if {[llength $centers] > 0} {
      set low [expr {max($low, [tcl::mathfunc::min {*}$centers] - $feed_reach)}]
      set high [expr {min($high, [tcl::mathfunc::max {*}$centers] + $feed_reach - $width)}]
    }
  }
  if {$low > $high || ($x >= $low && $x <= $high)} {
    continue
  }
  set target [expr {$x < $low ? $low : $high}]
  set target [expr {$row_left + (($target - $row_left + $site_width - 1) / $site_width) * $site_width}]
  if {$target > $high} {
    set target [expr {$target - $site_width}]
  }
  $inst setLocation $target $y
  incr moved_buffers
  puts [format "cts: %s moves from x %.3f to %.3f um" [$inst getName] \
    [expr {$x / double([$block getDefUnits])}] [expr {$target / double([$block getDefUnits])}]]
}
puts "cts: $moved_buffers tree buffers moved away from row ends"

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

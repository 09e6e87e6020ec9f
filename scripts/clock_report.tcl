source [file dirname [info script]]/../flow/backend_settings.tcl

set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)

# ONE CORNER
foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_db $results_dir/final.odb
read_spef $results_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# LIMITS
# Every register on a port path must see the clock within 5% of the period, or 30 ps if
# that is more, of the mean arrival at all registers, at every corner.
set period [get_property [get_clocks clk] period]
set port_limit [expr {max(0.05 * $period, 30.0)}]

# ARRIVALS
# A register's latency is taken midway between its early and late arrival. Clock gates
# and the SRAMs are not sinks of the tree and are left out.
set block [ord::get_db_block]
set latency {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [[$block findInst [get_full_name $cell]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set latency [get_full_name $cell] [expr {($early + $late) / 2.0}]
}

# PORT REGISTERS
# Registers that an input port reaches, or that reach an output port, through logic alone.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $latency $name]} {
    dict set port_registers $name 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $latency $name]} {
      dict set port_registers $name 1
    }
  }
}

# FIGURES
proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}
lassign [spread [dict values $latency]] all_min all_mean all_max
set port_values [lmap name [dict keys $port_registers] {dict get $latency $name}]
lassign [spread $port_values] port_min port_mean port_max

set worst_name ""
set worst_offset 0.0
set over 0
foreach name [dict keys $port_registers] {
  set offset [expr {abs([dict get $latency $name] - $all_mean)}]
  if {$offset > $port_limit} {
    incr over
  }
  if {$offset > $worst_offset} {
    set worst_offset $offset
    set worst_name $name
  }
}

# SRAM CLOCKS
# Each SRAM has a clock gate of its own, set on the tree by the flow rather than balanced by
# the tree builder, so its arrival is reported against the registers' mean.
set sram_offsets {}
foreach inst [$block getInsts] {
  if {![string match $macro_master_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  lappend sram_offsets [expr {($early + $late) / 2.0 - $all_mean}]
}
if {[llength $sram_offsets] == 0} {
  puts "FAIL clock_report $corner: no SRAM clock pin found"
  exit 1
}
lassign [spread $sram_offsets] sram_min sram_mean sram_max

set lines {}
lappend lines [format "corner %s, period %.1f ps" $corner $period]
lappend lines [format "registers       %6d  insertion %.1f / %.1f / %.1f ps (min / mean / max)  skew %.1f ps" \
  [dict size $latency] $all_min $all_mean $all_max [expr {$all_max - $all_min}]]
lappend lines [format "port registers  %6d  insertion %.1f / %.1f / %.1f ps (min / mean / max)  skew %.1f ps" \
  [dict size $port_registers] $port_min $port_mean $port_max [expr {$port_max - $port_min}]]
lappend lines [format "port registers off the mean arrival: worst %.1f ps (%s), limit %.1f ps, %d over" \
  $worst_offset $worst_name $port_limit $over]
lappend lines [format "SRAM clocks     %6d  arrival against the registers' mean %+.1f / %+.1f / %+.1f ps (min / mean / max)" \
  [llength $sram_offsets] $sram_min $sram_mean $sram_max]

set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {$over > 0} {
  puts "FAIL clock_report $corner"
  exit 1
}
puts "PASS clock_report $corner"

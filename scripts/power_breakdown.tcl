source [file dirname [info script]]/../flow/settings.tcl

set activity_file $::env(POWER_ACTIVITY)
set activity_scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "ftm_tb/dut"}]
set report_file $::env(POWER_REPORT)
set units {u_rx u_rot u_recq u_pred u_winbuf u_warp u_corr u_norm u_peak u_tx}
set annotated_min 0.95

# TYPICAL CORNER
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform_dir/lib/NLDM/$winbuf_master.lib
read_liberty $platform_dir/lib/NLDM/$recq_master.lib
read_db $results_dir/final.odb

read_sdc $sdc_func
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so both SPEF files hold the same wires.
read_spef $results_dir/final_ss.spef

# ACTIVITY
# The simulator counts the toggles of nets, not of pins. read_saif takes the ports and the
# macro pins, and each net's count and time high are then given to every pin on it.
if {![file readable $activity_file]} {
  puts "power_breakdown: no activity file $activity_file"
  exit 1
}
read_saif -scope $activity_scope $activity_file

set scope_path [concat [split $activity_scope /] NET]
set period [get_property [get_clocks clk] period]
set duration 0
set path {}
set nets_read 0
set nets_unknown 0
set nets_missing 0
set source [open $activity_file]
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION ([0-9.]+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend path [string map {\\ {}} $name]
    continue
  }
  if {$line eq "(NET"} {
    lappend path NET
    continue
  }
  if {$line eq ")"} {
    set path [lrange $path 0 end-1]
    continue
  }
  if {$path ne $scope_path || ![regexp {^\((\S+) } $line -> name]} {
    continue
  }
  if {![regexp {\(T0 ([0-9]+)\)} $line -> low] || ![regexp {\(T1 ([0-9]+)\)} $line -> high] ||
      ![regexp {\(TC ([0-9]+)\)} $line -> toggles] || $duration <= 0} {
    puts "power_breakdown: $activity_file has no duration or an unreadable line: $line"
    exit 1
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr nets_missing
    continue
  }
  incr nets_read
  if {$low + $high == 0} {
    incr nets_unknown
    set duty 0.5
  } else {
    set duty [expr {double($high) / ($low + $high)}]
  }
  set pins [get_pins -quiet -of_objects $net]
  if {$pins ne ""} {
    set_power_activity -pins $pins -activity [expr {$toggles * $period / $duration}] -duty $duty
  }
}
close $source
puts [format "activity: %d nets under %s over %.2f us, %d never known, %d not in the design" \
  $nets_read $activity_scope [expr {$duration * 1e-6}] $nets_unknown $nets_missing]

# ANNOTATION
with_output_to_variable text {report_activity_annotation}
puts $text
set annotated 0
set unannotated 0
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
    if {$origin eq "unannotated"} {
      incr unannotated $count
    } else {
      incr annotated $count
    }
  }
}
set pins_total [expr {$annotated + $unannotated}]
if {$pins_total == 0} {
  puts "power_breakdown: the timer counted no pins"
  exit 1
}
set annotated_share [expr {double($annotated) / $pins_total}]
puts [format "pins annotated: %d of %d (%.2f%%)" $annotated $pins_total [expr {100 * $annotated_share}]]
if {$annotated_share < $annotated_min} {
  puts [format "power_breakdown: only %.2f%% of the pins take activity from %s, under %.0f%%" \
    [expr {100 * $annotated_share}] $activity_file [expr {100 * $annotated_min}]]
  exit 1
}

# CELL CLASSES
set class {}
foreach cell [get_fanout -from [get_ports clk] -only_cells] {
  dict set class [get_full_name $cell] clock
}
dict unset class ""
foreach cell [all_registers -edge_triggered -cells] {
  dict set class [get_full_name $cell] register
}
foreach cell [get_cells -filter "is_memory == 1" *] {
  dict set class [get_full_name $cell] macro
}

# GATED BRANCHES
# A clock cell or register is charged to the nearest gate in front of it, so the branches are
# walked from the largest to the smallest. The row of a gate holds the gate itself.
set branches {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set cells [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -only_cells]
  lappend branches [list [llength $cells] [get_full_name $gate] $cells]
}
set branch {}
foreach entry [lsort -integer -decreasing -index 0 $branches] {
  lassign $entry size gate cells
  foreach cell $cells {
    dict set branch [get_full_name $cell] $gate
  }
}
set gate_registers {}
foreach entry $branches {
  dict set gate_registers [lindex $entry 1] 0
}
dict for {name gate} $branch {
  if {[dict get $class $name] eq "register"} {
    dict incr gate_registers $gate
  }
}

# UNITS
# Synthesis keeps register names but gives most logic and every buffer a flat name. Such a
# cell is charged to the unit whose cells it feeds, through logic or through the clock tree,
# and to top when it feeds several units or none. A clock cell takes the units of its loads,
# leaf by leaf, since a walk to the registers from every clock cell takes most of a second.
proc unit_of_name {name} {
  if {[regexp {^([^.]+)\.} $name -> prefix] && $prefix in $::units} {
    return $prefix
  }
  return ""
}

set feeds {}
foreach unit $units {
  set inputs [get_pins -quiet -of_objects [get_cells -quiet $unit.*] -filter "direction == input"]
  foreach cell [get_fanin -to $inputs -only_cells] {
    dict set feeds [get_full_name $cell] $unit 1
  }
}
proc clock_units {name} {
  if {[dict exists $::feeds $name]} {
    return [dict keys [dict get $::feeds $name]]
  }
  set found {}
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"] {
    set load [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::class $load] && [dict get $::class $load] eq "clock"} {
      lappend found {*}[clock_units $load]
    } else {
      lappend found [unit_of_name $load]
    }
  }
  dict set ::feeds $name {}
  foreach unit [lsort -unique $found] {
    if {$unit ne ""} {
      dict set ::feeds $name $unit 1
    }
  }
  return [dict keys [dict get $::feeds $name]]
}
dict for {name cell_class} $class {
  if {$cell_class eq "clock"} {
    clock_units $name
  }
}

proc unit_of {name} {
  set unit [unit_of_name $name]
  if {$unit eq "" && [dict exists $::feeds $name] && [dict size [dict get $::feeds $name]] == 1} {
    set unit [lindex [dict keys [dict get $::feeds $name]] 0]
  }
  expr {$unit eq "" ? "top" : $unit}
}

# POWER BY CELL
proc add {table key values} {
  upvar $table rows
  if {![dict exists $rows $key]} {
    dict set rows $key {0 0 0 0}
  }
  dict set rows $key [lmap sum [dict get $rows $key] value $values {expr {$sum + $value}}]
}

set scene [sta::cmd_scene]
set by_part {}
set by_unit {}
set cross {}
set registers {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set power [lrange [sta::instance_power $cell $scene] 0 3]
  set unit [unit_of $name]
  set cell_class [expr {[dict exists $class $name] ? [dict get $class $name] : "logic"}]
  switch $cell_class {
    macro {
      set part "macro $name"
    }
    register {
      set part "register data"
      lappend registers $cell
    }
    clock {
      set part [expr {[dict exists $branch $name] ? "behind [dict get $branch $name]" : "front"}]
    }
    default {
      set part logic
    }
  }
  add by_part $part $power
  add by_unit $unit $power
  add cross "$unit $cell_class" $power
}
set design_power [lrange [sta::design_power $scene] 0 3]
report_power

# REGISTER CLOCK PINS
# Every register pin but the clock loses its toggles and keeps its time high, which the
# clock pin's power conditions read. The internal power left is the clock pin's, and it
# moves from the register data row to a row of its own. The duties are read before the
# first change and one report then takes all registers, since after a change the timer
# works out the activities again at every query (12 ms each on the idle run).
set duties {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_register_clock]} {
      lappend duties $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $duties {
  set_power_activity -pins $pin -activity 0 -duty $duty
}

with_output_to_variable text {report_power -instances $registers -format json -digits 9}
set clock_pins_read 0
foreach {match name internal} [regexp -all -inline {"name": "([^"]+)",\s*"internal": ([-+.e0-9]+)} $text] {
  set unit [unit_of $name]
  add by_part "register clock pins" [list $internal 0 0 $internal]
  add by_part "register data" [list [expr {-$internal}] 0 0 [expr {-$internal}]]
  add cross "$unit clock_pins" [list $internal 0 0 $internal]
  add cross "$unit register" [list [expr {-$internal}] 0 0 [expr {-$internal}]]
  incr clock_pins_read
}
if {$clock_pins_read != [llength $registers]} {
  puts "power_breakdown: the clock pin report gave $clock_pins_read of [llength $registers] registers"
  exit 1
}

# TOTAL
# The rows must add up to the timer's own total for the design, as it stood before the
# clock pins were split off.
set rows_total 0
dict for {part power} $by_part {
  set rows_total [expr {$rows_total + [lindex $power 3]}]
}
if {abs($rows_total - [lindex $design_power 3]) > 1e-6 * [lindex $design_power 3]} {
  puts [format "power_breakdown: the rows add up to %.4f mW but the design to %.4f mW" \
    [expr {1e3 * $rows_total}] [expr {1e3 * [lindex $design_power 3]}]]
  exit 1
}

# TABLES
set lines {}
proc mw {power} {
  lmap value $power {string map {-0.000 0.000} [format %.3f [expr {1e3 * $value}]]}
}
proc line {args} {
  lappend ::lines [format "%-34s %10s %10s %10s %10s %10s" {*}$args]
}
set rule [string repeat - 89]

lappend lines "Power at TT in mW, activity from $activity_file" \
  [format "Pins annotated: %d of %d (%.2f%%)" $annotated $pins_total [expr {100 * $annotated_share}]] ""
line part registers internal switching leakage total
lappend lines $rule
set gated 0
dict for {gate count} $gate_registers {
  incr gated $count
}
line "register clock pins" [llength $registers] {*}[mw [dict get $by_part "register clock pins"]]
line "register data" [llength $registers] {*}[mw [dict get $by_part "register data"]]
line "clock in front of the gates" [expr {[llength $registers] - $gated}] {*}[mw [dict get $by_part front]]
foreach gate [lsort [dict keys $gate_registers]] {
  line "clock behind $gate" [dict get $gate_registers $gate] {*}[mw [dict get $by_part "behind $gate"]]
}
line logic "" {*}[mw [dict get $by_part logic]]
foreach part [lsort [dict keys $by_part]] {
  if {[string match "macro *" $part]} {
    line [string range $part 6 end] "" {*}[mw [dict get $by_part $part]]
  }
}
lappend lines $rule
line total [llength $registers] {*}[mw $design_power]
lappend lines ""

line unit "" internal switching leakage total
lappend lines $rule
foreach unit [concat $units top] {
  line $unit "" {*}[mw [dict get $by_unit $unit]]
}
lappend lines $rule
line total "" {*}[mw $design_power]
lappend lines ""

lappend lines "Total power by unit and part" ""
lappend lines [format "%-10s %12s %12s %12s %12s %12s %12s" unit "reg clock" "reg data" "clock tree" logic macros total]
lappend lines $rule
foreach unit [concat $units top] {
  set values {}
  foreach part {clock_pins register clock logic macro} {
    lappend values [expr {[dict exists $cross "$unit $part"] ? [lindex [dict get $cross "$unit $part"] 3] : 0}]
  }
  lappend lines [format "%-10s %12s %12s %12s %12s %12s %12s" $unit {*}[mw $values] \
    {*}[mw [list [lindex [dict get $by_unit $unit] 3]]]]
}

set report [open $report_file w]
foreach text $lines {
  puts $text
  puts $report $text
}
close $report

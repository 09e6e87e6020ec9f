source [file dirname [info script]]/../flow/settings.tcl

read_db $results_dir/$::env(SLICE_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SITES
# Each line of the slice script's list holds an instance name, x and y in um, and the
# orientation that the slice script gave it.
set sites {}
set sites_file [open $results_dir/slice_sites.txt]
while {[gets $sites_file line] >= 0} {
  if {[llength $line] == 4} {
    lappend sites $line
  }
}
close $sites_file
if {![llength $sites]} {
  puts "FAIL slice_sites: no registers listed in slice_sites.txt"
  exit 1
}

# DAMAGE
# For the bad-input run only: the first listed register is moved one site east, in memory.
# The database on disk is not touched.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE)} {
  set name [lindex $sites 0 0]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
  puts "damaged: [string map {\\ ""} $name] moved one site east"
}

# CHECK
set missing {}
set moved {}
set loose {}
foreach site $sites {
  lassign $site name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || [$inst getOrient] ne $orient} {
    lappend moved [format "%s at %.3f %.3f %s, listed at %.3f %.3f %s" [string map {\\ ""} $name] \
      [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] [$inst getOrient] $x $y $orient]
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose $name
  }
}

puts "slice_check: [llength $sites] registers listed in $::env(SLICE_STAGE).odb, [llength $missing] missing, [llength $moved] moved, [llength $loose] no longer fixed"
foreach line [lrange $moved 0 9] {
  puts "  moved: $line"
}
foreach name [lrange $missing 0 9] {
  puts "  missing: [string map {\\ ""} $name]"
}
if {[llength $missing] || [llength $moved]} {
  puts "FAIL slice_check"
  exit 1
}
puts "PASS slice_check"

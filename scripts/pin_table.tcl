# Writes the pin table that the floorplan stage reads, from another build's floorplan
# database: PIN_SOURCE names that database and PIN_TABLE the file to write.
read_db $::env(PIN_SOURCE)
set block [ord::get_db_block]
set lines {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] pin shapes, where one is expected"
  }
  set box [lindex $boxes 0]
  lappend lines [format "pin {%s} %s %d %d %d %d" [$bterm getName] [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $lines] == 0} {
  error "no pins in $::env(PIN_SOURCE)"
}

set table [open $::env(PIN_TABLE) w]
puts $table "# Written by scripts/pin_table.tcl from the floorplan of release 1.1 (tag v1.1), in database units."
foreach line [lsort $lines] {
  puts $table $line
}
close $table
puts "pin_table: [llength $lines] pins"

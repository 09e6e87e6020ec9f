source [file dirname [info script]]/../flow/settings.tcl

set slvt_limit 0.25
set stage $::env(VT_STAGE)
set design_file $::env(VT_FILE)

if {[file extension $design_file] eq ".v"} {
  read_physical
  read_verilog $design_file
  link_design $top
} else {
  read_db $design_file
}

# COUNT
# Macros, taps, fill and decap are not logic and are left out.
array set count {L 0 SL 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    error "$name has no threshold flavour"
  }
  incr count($flavour)
}
set cells [expr {$count(L) + $count(SL) + $count(R)}]
set share [expr {$cells ? double($count(SL)) / $cells : 0.0}]

set line [format "%-13s %7d cells  LVT %7d  SLVT %6d  RVT %4d  SLVT share %5.1f%%" \
  $stage $cells $count(L) $count(SL) $count(R) [expr {100 * $share}]]
puts $line
set table [open $::env(VT_TABLE) a]
puts $table $line
close $table

if {$share > $slvt_limit} {
  puts "SLVT share over [expr {round(100 * $slvt_limit)}]% at $stage"
  exit 1
}

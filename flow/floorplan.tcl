source [file dirname [info script]]/settings.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# Flops are counted at the size of their scan twins, which replace them right after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
set outline_file [open $results_dir/outline.txt w]
puts $outline_file [list cell_area $cell_area macro_area $macro_area core_width $core_width \
  core_height $core_height utilization $utilization]
close $outline_file

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Each name part in the settings must pick exactly one macro of the master.
proc find_macros {master_name parts} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != [llength $parts]} {
    error "expected [llength $parts] $master_name macros, found [llength $names]"
  }
  set found {}
  foreach part $parts {
    set matches {}
    foreach name $names {
      if {[string first $part [string map {\\ ""} $name]] >= 0} {
        lappend matches $name
      }
    }
    if {[llength $matches] != 1} {
      error "$part picks [llength $matches] $master_name macros"
    }
    lappend found [lindex $matches 0]
  }
  return $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Window buffer: a 2x2 group west of the correlator, one bank a column, the west column
# with its pins to the west channel and the east column with its pins to the correlator.
lassign [master_size $winbuf_master] winbuf_width winbuf_height
set winbuf_x0 [expr {$core_x0 + $west_strip + $winbuf_channel}]
set winbuf_x1 [expr {$winbuf_x0 + $winbuf_width + $macro_gap}]
set winbuf_y0 [expr {$core_y0 + floor(($core_height - 2 * $winbuf_height - $macro_gap) / 2 / 2.16) * 2.16}]
set winbuf_y1 [expr {$winbuf_y0 + $winbuf_height + $macro_gap}]
set winbuf_sites [list \
  [list $winbuf_x0 $winbuf_y0 R0] \
  [list $winbuf_x0 $winbuf_y1 R0] \
  [list $winbuf_x1 $winbuf_y0 MY] \
  [list $winbuf_x1 $winbuf_y1 MY]]
foreach name [find_macros $winbuf_master $winbuf_instances] macro_site $winbuf_sites {
  lassign $macro_site x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Record queue: two stacked pairs against the east edge, pins facing west. Macro 0 holds
# the word that the predictor rewrites, so it goes to the south-east pair beside the predictor.
lassign [master_size $recq_master] recq_width recq_height
set recq_x [expr {$core_x1 - $recq_width}]
set recq_sites [list \
  $core_y0 \
  [expr {$core_y0 + $recq_height + $macro_gap}] \
  [expr {$core_y1 - 2 * $recq_height - $macro_gap}] \
  [expr {$core_y1 - $recq_height}]]
foreach name [find_macros $recq_master $recq_instances] y $recq_sites {
  place_macro -macro_name $name -location [list $recq_x $y] -orientation R0 -exact
}

# MACRO CHECK
# Each macro lies inside the core, overlaps no other, and stands flush with each core edge
# or far enough from it that the rows between get taps.
set core [$block getCoreArea]
set least_gap [expr {round($macro_edge_gap * $dbu)}]
set placed_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set gaps [list \
    [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
    [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
  foreach gap $gaps {
    if {$gap < 0 || ($gap > 0 && $gap < $least_gap)} {
      error "macro [$inst getName] is [expr {double($gap) / $dbu}] um from a core edge"
    }
  }
  foreach other $placed_boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "macro [$inst getName] overlaps another macro"
    }
  }
  lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}

# WEST STRIP
# The parser's registers are held in the strip along the west pins. Its logic and the
# other port registers are left to the placer.
set strip [odb::dbRegion_create $block west_strip]
odb::dbBox_create $strip [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($core_x0 + $west_strip) * $dbu)}] [expr {round($core_y1 * $dbu)}]
$strip setRegionType INCLUSIVE
set strip_group [odb::dbGroup_create $strip west_strip]
foreach inst [$block getInsts] {
  foreach prefix $west_strip_instances {
    if {[string first $prefix [$inst getName]] == 0} {
      $strip_group addInst $inst
    }
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The pins stand exactly where release 1.1 put them, so that a later release takes its
# place in the SoC without a change to the fetch unit's or the pose estimator's wiring.
# flow/pins.tcl holds them, written from release 1.1's floorplan by scripts/pin_table.tcl.
# There they were placed in bands: on the west edge, from south to north, the window
# requests, windows and records, each band sized by its pin count; the results on the east
# edge between the two record queue pairs; clock, reset and scan in 40 um in the middle of
# the south edge, clear of the record queue.
# Each pin is made with the exact box of the table, since a centre and a size in microns
# round one database unit past the die edge on the east side.
proc pin {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the pin table names $name, which the netlist lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}
source $project_dir/flow/pins.tcl
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [[$bterm getNet] getSigType] ne "POWER" && [[$bterm getNet] getSigType] ne "GROUND"} {
    error "[$bterm getName] is not in the pin table"
  }
}

write_db $results_dir/floorplan.odb

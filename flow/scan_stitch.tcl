source [file dirname [info script]]/settings.tcl

read_libraries
read_db $results_dir/place.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHAINS
# The flops are cut by x into stripes of equal count, one a chain. Each chain runs north
# through the west half of its stripe and back south through the east half, so that both
# of its ends lie near the scan pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $flop_count / $scan_chains}] \
    [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop [concat $north $south] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The tie that held scan_out low is cut off. Where the port has a buffer of its own,
  # the buffer stays and takes the chain instead.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  set driver "NULL"
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $previous
  } else {
    if {$out_net ne "NULL"} {
      $out_bterm disconnect
    }
    $out_bterm connect $previous
  }
  puts "scan chain $chain: [llength $stripe] flops"
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

write_db $results_dir/scan_stitch.odb

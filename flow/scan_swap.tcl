source [file dirname [info script]]/settings.tcl

read_libraries
read_db $results_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

# SWAP
# The flops and their scan twins differ in pin count, which odb's swapMaster refuses, so each
# flop is rebuilt under its own name with the twin master and its nets. Until the chains are
# stitched, SI takes the flop's own QN, so that no pin floats and no endpoint goes untimed.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  set output [[$twin findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$twin findITerm QN] connect $output
  }
  [$twin findITerm SI] connect $output
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain registers have no scan twin"
}
puts "scan swap: $swapped flops"

global_connect

write_db $results_dir/scan_swap.odb

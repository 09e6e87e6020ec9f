source [file dirname [info script]]/../flow/settings.tcl

set stage $::env(GATE_STAGE)
read_db $results_dir/$stage.odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_gate {inst} {
  string match $::clock_gate_pattern [[$inst getMaster] getName]
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![is_gate $inst]}
}

# Registers clocked through a gate, across tree buffers and the gates behind it.
proc registers_behind {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_gate $inst] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[is_register $inst] && $pin eq "CLK"} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# Registers and ports whose outputs reach a pin through logic alone.
proc sources_before {iterm} {
  set sources {}
  set seen [dict create]
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      lappend sources [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [is_gate $inst]} {
      lappend sources [$inst getName]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return $sources
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# For the bad-input runs only. DAMAGE=1 drives the template gate's enable from a register
# behind that gate alone; DAMAGE=2 drives the rotation unit's gate from a formatter
# register, without the unit's reset.
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : 0}]
if {$damage == 1} {
  set gate [$block findInst u_corr.u_template_gate.u_icg]
  set source [lindex [registers_behind $gate] 0]
} elseif {$damage == 2} {
  set gate [$block findInst u_rot_gate.u_icg]
  set source NULL
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [string match u_tx.* [$inst getName]]} {
      set source $inst
      break
    }
  }
}
if {$damage != 0} {
  [$gate findITerm ENA] connect [output_net $source]
  puts "damaged: [$gate getName]/ENA now driven by [$source getName]"
}

# CHECKS
set failures 0
set gates 0
set gated [dict create]
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  incr gates
  set behind [registers_behind $inst]
  set own [dict create]
  set resets 0
  foreach register $behind {
    dict set own [$register getName] 1
    dict set gated [$register getName] 1
    if {[string match {*$_SDFF*} [$register getName]]} {
      incr resets
    }
  }
  set before [sources_before [$inst findITerm ENA]]
  set outside 0
  set from_reset 0
  foreach source $before {
    if {![dict exists $own $source]} {
      incr outside
    }
    if {[string match *rst_q* $source]} {
      set from_reset 1
    }
  }
  # Once a gate is shut, the registers behind it hold. An enable that depends on them
  # alone would then never rise again.
  if {$outside == 0} {
    puts "FAIL [$inst getName]: the enable depends only on registers behind the gate"
    incr failures
  }
  if {$resets > 0 && !$from_reset} {
    puts "FAIL [$inst getName]: $resets registers with a synchronous reset, and the enable does not take the reset"
    incr failures
  }
  puts [format "%-55s %6d registers %5d with reset  enable from %d sources, %d outside" \
    [$inst getName] [llength $behind] $resets [llength $before] $outside]
}

puts "gate_check: $gates gates, [dict size $gated] registers behind them, $failures failures"
if {$gates == 0 || $failures > 0} {
  exit 1
}

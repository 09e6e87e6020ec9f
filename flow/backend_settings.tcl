source [file dirname [info script]]/settings.tcl

# CORNERS
# Setup is repaired at SS and hold at FF in one session. The macros have one view, which
# serves both corners and is derated in the constraints. A library name can be read only
# once, so the fast corner reads a copy of each macro view under a name of its own.
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
  }
}
file mkdir $results_dir/macro_views
foreach master [list $winbuf_master $recq_master] {
  set source [open $platform_dir/lib/NLDM/$master.lib]
  set text [read $source]
  close $source
  set copy [open $results_dir/macro_views/${master}_ff.lib w]
  puts -nonewline $copy [regsub "^library\\($master\\)" $text "library(${master}_ff)"]
  close $copy
  lappend fast_libs $results_dir/macro_views/${master}_ff.lib
}

proc read_corner_libraries {} {
  define_corners ss ff
  foreach lib $::slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner ff $lib
  }
}

# Stages after the clock tree time the port budgets against the tree's mean arrival.
proc read_built_timing {} {
  set ::clock_tree_built 1
  read_timing
  set_propagated_clock [all_clocks]
}

set rc_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to M7 and mostly
# on M5, which has 19, so estimates take M5.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 60
set clock_cluster_size 24
set clock_cluster_diameter 20
set macro_master_pattern fakeram*
set macro_gate_master ICGx4_ASAP7_75t_L
# The SRAM model asks for 50 ps of hold at every input, so its gate aims a little ahead of
# the registers: at release 1.1, clocked with them, the SRAM inputs took 758 hold cells.
set macro_gate_radius 40
set macro_clock_advance 20

# REPAIR
set cts_setup_margin 10
set scan_enable_port scan_en

# HOLD
# Hold is repaired after the global route to 8 ps, since the detailed route read up to
# 5 ps less than the global route's estimate (12.0 against 7.3 ps at FF at adaa705), and
# the ECO stage repairs what falls under 8 ps on wires that OpenROAD extracts as the
# sign-off command does (flow/extract.tcl). The layout tool counts an input port's hold
# from a later clock arrival than sign-off, so the ECO also has OpenROAD time the input
# paths at FF as sign-off does (flow/port_hold.tcl) and mends those under 8 ps. The 8 ps
# stay for the SoC's flat timing of the block, which may read hold inside it a few ps
# worse than the block's own timing. The clock tree stage repairs none: its
# estimates of the clock wires differ from the routed ones, and a layout repaired there
# as well ended with 6,146 hold cells against 5,688 without. The kit's delay cells fall
# under the pattern that bars weak cells, and are freed for hold repair alone, where one
# takes the place of two or three buffers.
# The repair may also keep slack in hand at ends that already meet the margin. On the
# layout of f46436e that took 5,202 hold cells for 2,160 ends under 8 ps at the global
# route, and the median string ended with 38 ps of hold slack on extracted wires at FF.
# hold_repair_options holds the options, beyond OpenROAD's, by which the layout tool's
# repair mends only the ends that miss the margin; the tool hook sets them, and
# OpenROAD takes none.
set hold_margin 8
set eco_hold_margin 8
if {![info exists hold_repair_options]} {
  set hold_repair_options {}
}
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# GLOBAL ROUTE
# The slice columns hold a register in every row, and their pins and the M2 rails fill
# the horizontal layers there. With 0.25 or more on these layers, the router detoured the
# columns' nets and clock branches around up to 1,400 overfull edges. The estimates then
# read up to 60 ps more clock latency in the correlator and up to 300 ps of lost setup,
# none of which the detailed route showed. The horizontal layers (M2, M4, M6) therefore
# keep little in reserve.
set route_layer_adjustments {
  M2 0.10
  M3 0.25
  M4 0.05
  M5 0.15
  M6 0.00
  M7 0.10
}
set grt_setup_margin 5

# DETAIL ROUTE
set route_end_iteration 64

# FINAL
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set view_remove_cells [list $tap_master {*}$fill_masters]

# SLACK SUMMARY
# CLOCK GATE ENABLES
# Each gate's enable is timed against the clock at the gate, which arrives ahead of the
# registers behind it. An enable pin with no check would leave its gate untimed.
proc check_gate_enables {} {
  set untimed {}
  set worst_setup inf
  set worst_hold inf
  set gate_pins [get_pins -hierarchical */ENA]
  if {[llength $gate_pins] == 0} {
    error "no clock gate enable found"
  }
  foreach pin $gate_pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || \
        abs($setup) > 1e6 || abs($hold) > 1e6} {
      lappend untimed [get_full_name $pin]
      continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  puts [format "clock gate enables: %d, worst setup %.2f ps, worst hold %.2f ps, %d untimed" \
    [llength $gate_pins] $worst_setup $worst_hold [llength $untimed]]
  if {[llength $untimed] > 0} {
    error "clock gate enables without a timing check: [join [lrange $untimed 0 9] {, }]"
  }
}

# Setup is judged at SS and hold at FF. With two corners loaded, only these figures name
# their corner, so every stage ends with them.
proc report_corner_slacks {} {
  puts [format "wns ss %.2f" [expr {min(0, [worst_slack -max -scene ss])}]]
  puts [format "tns ss %.2f" [total_negative_slack -max -scene ss]]
  puts [format "worst setup ss %.2f" [worst_slack -max -scene ss]]
  puts [format "worst hold ff %.2f" [worst_slack -min -scene ff]]
  puts [format "worst hold ss %.2f" [worst_slack -min -scene ss]]
  puts [format "tns hold ff %.2f" [total_negative_slack -min -scene ff]]
}

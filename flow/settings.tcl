# PATHS
set project_dir [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS)

# LIBRARIES
# Synthesis maps to LVT alone, and repair may take SLVT cells.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set winbuf_master fakeram_256x128
set recq_master fakeram7_64x256
set macro_lefs [list $platform_dir/lef/$winbuf_master.lef $platform_dir/lef/$recq_master.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/$winbuf_master.lib $platform_dir/lib/NLDM/$recq_master.lib

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# The platform gives M8 and M9 no resistance, which stops power grid analysis, so they
# take the values of the kit's extraction rules.
proc read_timing {} {
  set ::free_scan_en 1
  read_sdc $::sdc_func
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# DESIGN
set top ftm
set sdc_func $project_dir/constraints/ftm.func.sdc
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}
set clock_gate_pattern ICG*

# FLOORPLAN
set site asap7sc7p5t
# The outline is fixed, as derived in the plan from the freeze synthesis (54% of the core
# for cells with their scan twins and macros, at 1.4:1), so that a later netlist cannot
# move an edge. The floorplan reports the utilization that results.
set core_width 201.69           ;# 3,735 sites
set core_height 282.96          ;# 1,048 rows, a multiple of 2.16
set core_aspect 1.4             ;# north-south over west-east
set core_margin 2.16            ;# die edge to core edge, 40 sites and 8 rows
set die_area_goal 59183         ;# um2, die of the freeze layout
set west_strip 16.0             ;# port registers and parser
set west_strip_instances {u_rx.}
set winbuf_channel 12.0         ;# window buffer write and read registers
set macro_halo 2.0
set macro_gap 2.16              ;# between neighbouring macros, which the kit's abstracts do not allow to abut
set macro_edge_gap 14.0         ;# least gap to the core edge that still gets taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Macros are found by a part of their instance names. The window buffer is listed as bank 0
# pixels 0-15, bank 0 pixels 16-31, bank 1 pixels 0-15 and bank 1 pixels 16-31, and the
# record queue from word bits 0-255 up.
set winbuf_instances {g_bank[0].u_low. g_bank[0].u_high. g_bank[1].u_low. g_bank[1].u_high.}
set recq_instances {u_macro0. g_upper[1]. g_upper[2]. g_upper[3].}

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set west_groups {
  rec_in  {rec_in_tdata* rec_in_tvalid rec_in_tlast rec_in_tready}
  win_in  {win_in_tdata* win_in_tvalid win_in_tlast win_in_tuser* win_in_tready}
  win_req {win_req_data* win_req_valid win_req_ready}
}
set east_pins {res_out_tdata* res_out_tvalid res_out_tlast res_out_tready}
set south_pins {clk rst_n scan_en scan_in* scan_out*}

# POWER GRID
set grid_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set stitch_layer M7
set stitch_width 0.544
set stitch_pitch 10.8
set stitch_via_columns 2
set mesh_width 1.6
set mesh_pitch_m8 21.6
set mesh_pitch_m9 21.6
set macro_strap_width 0.12
set macro_strap_pitch 2.4

# SLICE COLUMNS
# Register groups of the correlator from west to east, each with the gap in um that is
# left west of it for the logic that feeds it: the row multiplexers, the multipliers and
# the adder trees.
set slice_instance u_corr
set slice_groups {
  win_row_q    0.0
  stage_row_q  1.08
  tmpl_q       2.16
  prod_q       8.64
  row_sum_q    6.48
  c_q          6.48
  s1_q         2.16
  s2_q         2.16
}
set slice_column_gap 2.16       ;# between the columns of one group, 40 sites
set slice_x0_gap 2.16           ;# from the window buffer's east channel to the first column
set slice_row_step 2           ;# registers on every second row, to leave tracks between them

# SCAN
set scan_chains 8
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_utilization_max 0.65  ;# cells, taps and macros over the core after placement
# The placer swells cells where routes would fill 90% of the tracks rather than all of them,
# since the tree and the repairs add about 10,000 cells after it, and a global route that
# started full ended with one overfull edge in the correlator.
set place_routing_target 0.9
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0

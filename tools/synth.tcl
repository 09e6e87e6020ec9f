set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT at SS only. The first file sets the time unit (ps), so the macros come last.
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Every flop must become an SDFH later, and the SDFH cells have QN only, so the
# flops with Q, the falling-edge and set/reset flops and the latches are barred. The
# clock gates stand in the RTL and stay as they are.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# REGISTERS
# Registers keep the RTL's names and polarity and are never joined, so that the sign-off
# RTL check and the scan chains see every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# DESIGN
read_rtl -top ftm {*}$::env(RTL_FILES)
link_design ftm

# CONSTRAINTS
# scan_en stays free, as in the layout flow.
set free_scan_en 1
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
synthesize -stages $out_dir/stages

write_netlist $out_dir/ftm.v
write_hints $out_dir/hints

# REPORTS
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 5 >> $out_dir/timing.rpt

source [file dirname [info script]]/backend_settings.tcl

read_physical
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the kit's values, in ohms.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(EXTRACT_SPEF)

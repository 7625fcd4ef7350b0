# Parasitics of a routed level for one corner, from its final DEF

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. They take the platform's
# figures (setRC.tcl, here in ohms), as sign-off's extraction does.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# ASAP7 has one set of rules, so every corner is extracted with it unscaled.
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extracted $::env(EXTRACT_CORNER) from [file tail $::env(EXTRACT_DEF)]"

# Parasitics of a routed database

# extract_parasitics drops the router's patches from the database in memory, so this session
# writes the SPEF alone and saves no database.
read_db $::env(STAGE_INPUT)

# vias get the platform's resistances, which the technology LEF lacks
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one set of extraction rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"

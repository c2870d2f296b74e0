# Parasitics of a routed database, for the stage that follows
#
# Extraction drops the router's patches from the database in memory, so it runs in a
# session of its own that writes only the SPEF. DB and SPEF name the files.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "SPEF $::env(SPEF)"

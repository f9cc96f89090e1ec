source flow/common/open.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the parasitics.
read_db $::env(DATABASE)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)

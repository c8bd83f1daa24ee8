# Final database and DEF

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(RESULTS_DIR)/5_4_fill.odb
global_connect

# Write the database and DEF ahead of any extraction
# Extraction drops the router's patches, and sign-off reads this database.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def

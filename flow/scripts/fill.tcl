# Filler cells

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(FILL_INPUT)

# Fill every row gap
# Plain fillers only: decap cells carry M1 shapes that can break spacing to the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_fill.odb

# Detailed routing

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

set start [clock seconds]
proc progress {step} {
  puts [format "drt: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

# Route on the global router's guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $::env(RESULTS_DIR)/5_2_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
progress "routed"

# Check antennas
# The kit's technology LEF has no antenna rules, so the check is expected to report nothing.
check_antennas -report_file $reports/5_2_route_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
progress "database written"

# Detailed route in place on the routed layout

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

set start [clock seconds]
proc progress {step} {
  puts [format "route again: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

# Route again with nothing changed
# An ECO's in-place route starts from such a database. The router has stopped here with DRT-1231 on a pin that
# no change touched, so this run tells whether an in-place ECO route can start at all.
set out $::env(ROUTE_AGAIN_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $out/route_again_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
progress "routed"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $out/5_2_route_again.odb
progress "database written"

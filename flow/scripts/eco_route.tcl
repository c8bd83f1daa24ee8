# Detailed route of the ECO

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(RESULTS_DIR)/5_3_eco_repaired.odb

set start [clock seconds]
proc progress {step} {
  puts [format "eco route: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Keep the routed layout when the repair changed nothing
if {[design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_3_eco.odb
  progress "no net to route, database written"
  exit
}

# Take every signal wire off for a full detailed route
# An incremental detailed route on this layout can stop with DRT-1231 (a pin without access point) on nets that
# the repair did not touch. The global route's guides stay, so the full route follows the incremental one.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  progress "$destroyed wires taken off"
}

# Route on the guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
progress "routed"

# Check antennas
# The kit's technology LEF has no antenna rules, so the check is expected to report nothing.
check_antennas -report_file $reports/5_3_eco_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(RESULTS_DIR)/5_3_eco.odb
progress "database written"

# Shift-mode timing and hold repair

# Read the stage's database in the shift mode
# Each mode has a session of its own: the port budgets carry reference pins, which OpenSTA cannot replace
# once set, so shift cannot be read over func.
source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/fence.tcl
read_db $::env(SHIFT_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set start [clock seconds]
set stage $::env(SHIFT_STAGE)
proc progress {step} {
  puts [format "%s shift: %s at %d s" $::stage $step [expr {[clock seconds] - $::start}]]
}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Estimate the parasitics as the stage does
set parasitics $::env(SHIFT_PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  source $::env(FLOW_DIR)/scripts/grt_layers.tcl
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
} elseif {$parasitics eq "spef"} {
  estimate_parasitics -placement
  read_spef -corner ss $::env(SHIFT_SPEF)
  read_spef -corner ff $::env(SHIFT_SPEF)
} else {
  error "unknown parasitics $parasitics"
}
progress "timed on $parasitics parasitics"

proc write_slack {file label} {
  set report [open $file a]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-8s %-8s %12.1f %12.1f %12.1f %12.1f" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $report
}
set slack_file $reports/${stage}_shift_slack.txt
set report [open $slack_file w]
puts $report [format "%-8s %-8s %12s %12s %12s %12s" when corner setup_wns setup_tns hold_wns hold_tns]
close $report
write_slack $slack_file before
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_shift_hold_before.txt

# Stop here on the routed layout, which the ECO repairs in func alone
if {$::env(SHIFT_OUTPUT) eq ""} {
  progress "reported"
  exit
}

# Repair hold at both corners
# Shift adds hold paths of its own: the scan ports to the chains, and scan_en to SE and the clock gates. The HB
# delay cells are freed here alone, as for func.
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -allow_setup_violations
set_dont_use $::env(DONT_USE_CELLS)
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
progress "hold repaired with $hold_buffers buffers"

# Legalise the repairs, and route their nets again at global route
if {$hold_buffers > 0} {
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  global_connect
  adopt_fenced_cells
  detailed_placement
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
check_placement -verbose

write_db $::env(SHIFT_OUTPUT)
progress "database written"

# Report shift after the repair
write_slack $slack_file after
set report [open $slack_file a]
puts $report "hold buffers $hold_buffers"
close $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_shift_hold.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_shift_setup.txt
progress "done"

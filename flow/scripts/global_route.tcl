# Global routing

# Read the kit views at the slow and fast corners
source $::env(FLOW_DIR)/scripts/load_corners.tcl

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set start [clock seconds]
proc progress {step} {
  puts [format "grt: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

# Set the routing layers and their capacity
source $::env(FLOW_DIR)/scripts/grt_layers.tcl

# Route
set reports $::env(REPORTS_DIR)
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -allow_congestion \
  -verbose
progress "routed"

# Repair on the routed parasitics
# Slew, capacitance and fanout first, with the case analysis on scan_en lifted as at placement, so that its net to
# every scan flop is buffered. Then setup at the slow corner and hold at both, with the HB delay cells freed for
# hold alone. Each repair is legalised and its nets routed again.
source $::env(FLOW_DIR)/scripts/fence.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
proc reroute_repairs {} {
  global_route -start_incremental
  adopt_fenced_cells
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
reroute_repairs
progress "design repaired"

# The hold margin is 20 ps here, against 10 at the tree: in route-4 one func path lost 12 ps from global route
# (+10.1 ps at FF) to the extracted layout (-1.9 ps), and its one-buffer repair cost the ECO a full reroute.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 20 -allow_setup_violations
set_dont_use $::env(DONT_USE_CELLS)
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
reroute_repairs

# Repair the slews that the hold buffers and rerouting brought
# A 10% margin leaves room for the detailed route's longer wires.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
reroute_repairs
check_placement -verbose
progress "timing repaired, $hold_buffers hold buffers"

write_db $::env(RESULTS_DIR)/5_1_grt_func.odb

# Report timing on the routed parasitics
estimate_parasitics -global_routing
set report [open $reports/5_1_grt_slack.txt w]
puts $report [format "%-8s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
puts $report "hold buffers $hold_buffers"
close $report
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt
source $::env(FLOW_DIR)/scripts/clock_slews.tcl
report_clock_slews $reports/5_1_grt_clock_slew.txt
report_clock_skew -setup -digits 1 > $reports/5_1_grt_clock.txt
report_clock_skew -hold -digits 1 >> $reports/5_1_grt_clock.txt
report_clock_latency -digits 1 >> $reports/5_1_grt_clock.txt
progress "timing reported"

# Count the overflow on each layer from the routing grid
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
set report [open $reports/5_1_grt_congestion.txt w]
puts $report [format "%-6s %10s %10s %10s %10s" layer usage_pct overflow cells_90 cells_100]
set total_overflow 0
foreach layer $layers {
  set capacity_sum 0
  set usage_sum 0
  set overflow 0
  set near 0
  set full 0
  for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      set capacity_sum [expr {$capacity_sum + $capacity}]
      set usage_sum [expr {$usage_sum + $usage}]
      if {$usage > $capacity} {
        set overflow [expr {$overflow + $usage - $capacity}]
      }
      if {$capacity > 0} {
        set ratio [expr {double($usage) / $capacity}]
        if {$ratio >= 0.9} { incr near }
        if {$ratio > 1.0} { incr full }
      }
      if {![info exists cell_usage($x,$y)]} {
        set cell_usage($x,$y) 0.0
        set cell_capacity($x,$y) 0.0
      }
      set cell_usage($x,$y) [expr {$cell_usage($x,$y) + $usage}]
      set cell_capacity($x,$y) [expr {$cell_capacity($x,$y) + $capacity}]
    }
  }
  set total_overflow [expr {$total_overflow + $overflow}]
  puts $report [format "%-6s %10.1f %10.0f %10d %10d" [$layer getName] \
    [expr {$capacity_sum ? 100.0 * $usage_sum / $capacity_sum : 0.0}] $overflow $near $full]
}
puts $report [format "total overflow %.0f" $total_overflow]
close $report

# Picture the congestion
# Each gcell shows its usage summed over M2 to M7, from blue (empty) through green and yellow to red (full), and
# magenta where it overflows. Blockages count as used, so the SRAMs show full. The routing heat maps of save_image stay empty in a batch session.
proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set scale 3
set image ""
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line [binary format c 0]
  for {set x 0} {$x < $columns} {incr x} {
    set ratio [expr {$cell_capacity($x,$y) > 0 ? $cell_usage($x,$y) / $cell_capacity($x,$y) : 1.0}]
    if {$ratio > 1.0} {
      set pixel [binary format c3 {255 0 255}]
    } elseif {$ratio < 0.5} {
      set pixel [binary format c3 [list 0 [expr {int(255 * 2 * $ratio)}] [expr {int(255 * (1 - 2 * $ratio))}]]]
    } else {
      set pixel [binary format c3 [list [expr {int(255 * 2 * ($ratio - 0.5))}] [expr {int(255 * 2 * (1 - $ratio))}] 0]]
    }
    append line [string repeat $pixel $scale]
  }
  append image [string repeat $line $scale]
}
set png [open $reports/5_1_grt_congestion.png wb]
puts -nonewline $png [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $png [png_chunk IHDR [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]]
puts -nonewline $png [png_chunk IDAT [zlib compress $image]]
puts -nonewline $png [png_chunk IEND ""]
close $png
progress "done"

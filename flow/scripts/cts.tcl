# Clock tree and post-tree repair

# Read the kit views at the slow and fast corners
# Hold is repaired at both corners.
source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/fence.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
global_connect
read_sdc $::env(FUNC_SDC)

# Set parasitics and layers
# Clock wires are estimated on M5 (19 mohm/um) in place of the platform's 51 mohm/um, which oversizes the tree.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set start [clock seconds]
proc progress {step} {
  puts [format "cts: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

proc report_slack {file} {
  set report [open $file w]
  puts $report [format "%-8s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $report
}

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers they
# exchange data with. They are hung on the register tree once it is built.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set sram_pins {}
set free_registers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
  } elseif {![string match ICG* [$master getName]] && [$iterm isInputSignal]} {
    lappend free_registers [$iterm getInst]
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "detached [llength $sram_pins] SRAM clock pins, [llength $free_registers] ungated registers on clk"

# Build the trees for clk and pclk
# BUFx12 drives the root and trunk and BUFx8 the leaves, both LVT like the registers.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
progress "tree built"

# Hang each SRAM on the register tree
# Each gets a buffer of its own, placed at the nearest ungated register and fed from two levels above that
# register's leaf. A shared leaf would be slowed by the 25 fF clock pin, and a buffer beside the leaf, driving
# that load, still clocked the SRAMs 50 ps after the median register at SS.
set sram_buffer_cell BUFx12_ASAP7_75t_L
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e30
  foreach inst $free_registers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  set branch_net $leaf_net
  set location [$nearest getLocation]
  foreach level {1 2} {
    set driver [$branch_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set branch_net [[[$driver getInst] findITerm A] getNet]
  }
  set sram_name [[$iterm getInst] getName]
  $iterm connect $branch_net
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $sram_buffer_cell -net [get_nets [$branch_net getName]] \
    -load_pins [get_pins "[string map {\\ {}} $sram_name]/clk"] \
    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  puts [format "%s: clock from %s beside %s, %.1f um away" $sram_name [$branch_net getName] [$nearest getName] \
    [expr {double($best) / $dbu}]]
  incr index
}
progress "SRAMs on the register tree"

# Legalise the tree
global_connect
adopt_fenced_cells
detailed_placement
progress "tree legalised"

# Move the tree buffers that stand far from their sinks
# The tree builder left a level-5 buffer of the register tree 60 um south of the loader registers that it feeds
# in the north-west corner, which clocked them 58 ps after the mean register arrival at SS. Sign-off holds the
# registers on port paths within 5% of the period of that mean. A buffer more than 30 um from the centre of its
# sinks is moved halfway between its driver and that centre, which splits the long wire in two.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sinks [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {![llength $sinks] || $driver eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) <= 30 * $dbu} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  $inst setLocation [expr {int(($driver_x + $centre_x) / 2)}] [expr {int(($driver_y + $centre_y) / 2)}]
  incr moved
}
adopt_fenced_cells
detailed_placement
progress "moved $moved tree buffers toward their sinks"
source $::env(FLOW_DIR)/scripts/clock_strays.tcl
progress "stray registers on the tree moved"

# Order the scan chains by clock leaf
# Done on the legalised tree before any timing, so that hold repair sees the new shift paths.
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
progress "scan chains ordered"

# Constrain with the built tree
# The SDC moves the port budgets to the mean register arrival once it sees the tree.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack $::env(REPORTS_DIR)/4_cts_before_repair.txt
progress "timing before repair"

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0 -repair_tns 100
progress "setup repaired"

# Repair hold at both corners with a margin
# The HB delay cells, barred by the platform's *xp* pattern, are freed here alone: with BUFx2 only, scan shift paths
# took two buffers each, over 5,000 in all.
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_dont_use $::env(DONT_USE_CELLS)
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
progress "hold repaired with $hold_buffers buffers"

# Legalise the repairs
global_connect
adopt_fenced_cells
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_1_cts_func.odb
progress "database written"

# Report timing after legalisation
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_slack $reports/4_cts_slack.txt
set report [open $reports/4_cts_slack.txt a]
puts $report "hold buffers $hold_buffers"
close $report
report_worst_slack -max >> $reports/4_cts_slack.txt
report_tns >> $reports/4_cts_slack.txt
report_worst_slack -min >> $reports/4_cts_slack.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
source $::env(FLOW_DIR)/scripts/clock_slews.tcl
report_clock_slews $reports/4_cts_clock_slew.txt

# Report the tree
report_clock_skew -setup -digits 1 > $reports/4_cts_clock.txt
report_clock_skew -hold -digits 1 >> $reports/4_cts_clock.txt
report_clock_latency -digits 1 >> $reports/4_cts_clock.txt
report_clock_min_period >> $reports/4_cts_clock.txt
report_cts -out_file $reports/4_cts_tree.txt

# Report the SRAM clocks against their registers
close [open $reports/4_cts_sram.txt w]
foreach iterm $sram_pins {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  report_checks -path_delay min -from [get_pins $name/clk] -scenes ff -format full_clock_expanded -digits 1 \
    >> $reports/4_cts_sram.txt
  report_checks -path_delay min -to [get_cells $name] -scenes ff -format full_clock_expanded -digits 1 \
    >> $reports/4_cts_sram.txt
}
progress "done"

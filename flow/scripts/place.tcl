# Placement repair and legalisation
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/fence.tcl
read_db $::env(RESULTS_DIR)/3_3_stitched.odb
global_connect
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Give every tie load a tie cell of its own
# A constant crossing a kept module boundary reaches many gates: one tie cell drove 83 register file inputs with
# 356 ps of slew at global route, which repair_design leaves alone on a tie net.
foreach tie [list $::env(SYNTH_TIELO) $::env(SYNTH_TIEHI)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Buffer scan_en at its port too, since buffer_ports skips an input under case analysis
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name scan_en_input_buffer

# Delay scan_en ahead of its buffer
# The flow times the func mode alone, where scan_en is held low. In shift, scan_en is timed against both clocks
# from the mean pclk arrival, about 300 ps ahead of the clk registers, and without delay it reached their SE pins
# 273 ps too early at SS and 159 ps at FF (run route-2). Eight HB4 cells (about 55 ps each at SS and 30 at FF)
# cover that well within the 4 ns shift budget.
for {set index 0} {$index < 8} {incr index} {
  insert_buffer -net [get_nets scan_en] -buffer_cell HB4xp67_ASAP7_75t_L \
    -buffer_name scan_en_delay_$index -net_name scan_en_delay_$index
}

# Delay each scan_in ahead of its buffer
# A chain's first flop stands behind a clock gate, clocked after the mean arrival that the shift budget counts
# from, and its only data delay was the port buffer. On route-3 that missed shift hold by 47.0 ps at SS and 35.7
# at FF. Three HB4 cells add about 165 ps at SS and 90 at FF, against a 4 ns shift budget.
set scan_ports [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_APB)}]
for {set chain 0} {$chain < $scan_ports} {incr chain} {
  set port_net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index < 3} {incr index} {
    insert_buffer -net [get_nets [$port_net getName]] -buffer_cell HB4xp67_ASAP7_75t_L \
      -buffer_name scan_in_delay_${chain}_$index -net_name scan_in_delay_${chain}_$index
  }
}

# Build the scan_en tree by location
# The resizer's estimates put the SE pins at about 100 ps of slew, and the routed layout at up to 346.5 ps
# (run route-2), because its leaf nets reached up to 106 pins each. The loads are split by location into
# groups of at most 16, each driven by a buffer at its centre, level by level up to the port buffer.
proc split_by_location {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lsort -real [lmap load $loads {lindex $load 0}]]
  set ys [lsort -real [lmap load $loads {lindex $load 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {$limit * int(ceil([llength $sorted] / (2.0 * $limit)))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set scan_enable_net [get_nets -of_objects [get_pins -of_objects [get_cells scan_en_input_buffer*] \
  -filter "direction == output"]]
set tree_buffers 0
for {set level 0} {1} {incr level} {
  set loads {}
  foreach pin [get_pins -of_objects $scan_enable_net -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
  }
  if {[llength $loads] <= 16} {
    break
  }
  set group_index 0
  foreach group [split_by_location $loads 16] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap load $group {lindex $load 2}] \
      -location [list $x $y] -buffer_name scan_en_tree_${level}_$group_index \
      -net_name scan_en_tree_${level}_$group_index
    incr group_index
  }
  incr tree_buffers $group_index
}
puts "scan_en tree: $tree_buffers buffers on $level levels"

# Repair slew, capacitance and fanout
# Lift the case analysis on scan_en meanwhile, or the resizer leaves its net to every scan flop unbuffered.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Adopt the buffers left inside the register file fence
adopt_fenced_cells

# Legalise
# No cell padding here: with padding, the legaliser crashes when it moves a fenced cell next to the keep-out blockage.
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb

# Report timing at the slow corner
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/3_place_wns.txt
report_tns >> $reports/3_place_wns.txt
report_worst_slack -min >> $reports/3_place_wns.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/3_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

# Report area, utilization and threshold mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
array set flavours {LVT 0 SLVT 0 other 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  switch -glob [$master getName] {
    *_ASAP7_75t_SL { incr flavours(SLVT) }
    *_ASAP7_75t_L { incr flavours(LVT) }
    default { incr flavours(other) }
  }
}
set area_report [open $reports/3_place_area.txt w]
puts $area_report [format "core area %.1f um2" $core_area]
puts $area_report [format "standard cells %d, area %.1f um2 (taps and end caps included)" $cells $cell_area]
puts $area_report [format "macro area %.1f um2" $macro_area]
puts $area_report [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $area_report [format "LVT %d, SLVT %d (%.2f%%), other %d" $flavours(LVT) $flavours(SLVT) \
  [expr {100.0 * $flavours(SLVT) / $cells}] $flavours(other)]
close $area_report
source $::env(FLOW_DIR)/scripts/report_regfile.tcl

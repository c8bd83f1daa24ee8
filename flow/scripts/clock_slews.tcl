# Clock pin slew report

# Write the worst register clock slews
# Sign-off holds every register clock pin to 60 ps at TT. The flow loads SS and FF only, so the SS slews, which
# are larger, are reported here with their nets and the distance from each pin to its driver.
proc report_clock_slews {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach pin [get_pins -hierarchical */CLK] {
    lappend rows [list [get_property $pin slew_max] $pin]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set report [open $file w]
  puts $report [format "%8s %8s  %-60s %s" slew_ps dist_um pin net]
  foreach row [lrange $rows 0 19] {
    lassign $row slew pin
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set distance 0.0
    if {[llength $driver] == 1} {
      set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      lassign [$inst getLocation] x y
      lassign [$driver_inst getLocation] driver_x driver_y
      set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    }
    puts $report [format "%8.1f %8.1f  %-60s %s" $slew $distance [get_full_name $pin] [get_full_name $net]]
  }
  close $report
}

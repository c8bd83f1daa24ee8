# Register clock slews at one corner

# Read the kit views of one corner
# CORNER is ss, tt or ff. The flow's sessions load SS and FF only, and sign-off judges clock slew at TT.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1140
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner [string toupper $::env(CORNER)]
foreach lib [concat [string map [list _SS_ _${corner}_] $::env(SS_LIB_FILES)] $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Load the database with placement parasitics
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report the histogram and the worst pins
set rows {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  lappend rows [list [get_property $pin slew_max] $pin]
}
set rows [lsort -real -decreasing -index 0 $rows]
set histogram [dict create]
foreach row $rows {
  dict incr histogram [expr {int([lindex $row 0] / 10) * 10}]
}
puts "clock_slew_corner: $corner, [llength $rows] clock pins of registers, clock gates and SRAMs"
foreach bucket [lsort -integer [dict keys $histogram]] {
  puts [format "clock_slew_corner: %3d to %3d ps: %d pins" $bucket [expr {$bucket + 10}] [dict get $histogram $bucket]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [lrange $rows 0 19] {
  lassign $row slew pin
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set distance 0.0
  if {[llength $driver] == 1} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
  }
  puts [format "clock_slew_corner: %7.1f ps %6.1f um from its driver  %s on %s" $slew $distance \
    [get_full_name $pin] [get_full_name $net]]
}

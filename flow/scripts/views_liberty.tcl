# Liberty timing model at one corner
source $::env(FLOW_DIR)/scripts/views_corner.tcl
if {[llength $corners] != 1} {
  error "a timing model needs one corner, CORNER is $corners"
}

# Read the SDC without its port drivers
# write_timing_model adds the delay of a driving cell at the clock port to every arc, and the top drives the
# ports with cells of its own.
set ::port_drivers 0
read_constraints

# Write the model
set design $::env(DESIGN_NAME)
file mkdir $::env(VIEWS_DIR)
set liberty $::env(VIEWS_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
puts "views: wrote $liberty ([file size $liberty] bytes), parasitics $::parasitics"

# Give the model the macro's outline area and its supplies as pg_pins
# write_timing_model sums the cells' areas (17,407 um2 against an outline of 32,437) and declares VDD and VSS as
# plain inputs, which a top would read as unconnected signal pins.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set file [open $liberty]
set text [read $file]
close $file
if {![regsub {\n    area : [0-9.]+ *\n} $text "\n    area : $outline;\n" text]} {
  error "no cell area in $liberty"
}
regexp {nom_voltage +: ([0-9.]+);} $text -> voltage
set supplies "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n\n  lu_table_template"
if {![regsub {  lu_table_template} $text $supplies text]} {
  error "no table template in $liberty"
}
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pin "\n    pin\\(\"$name\"\\) \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
  set pg_pin "\n    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
  if {![regsub $pin $text $pg_pin text]} {
    error "no $name pin in $liberty"
  }
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
puts "views: $liberty with outline area $outline um2 and pg_pins VDD, VSS at $voltage V"

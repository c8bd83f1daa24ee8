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

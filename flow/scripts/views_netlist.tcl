# Final netlists
# Both corners are loaded as in the flow.
source $::env(FLOW_DIR)/scripts/views_corner.tcl
read_constraints

# Write the netlists
# The plain netlist leaves out taps, fill and decaps, which have no Liberty view. The netlist with supplies
# keeps every cell, for comparison against the layout.
set design $::env(DESIGN_NAME)
file mkdir $::env(VIEWS_DIR)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
set netlist $::env(VIEWS_DIR)/$design.v
write_verilog -remove_cells $physical_only $netlist
set supplied $::env(VIEWS_DIR)/${design}_supplies.v
write_verilog -include_pwr_gnd $supplied
foreach file [list $netlist $supplied] {
  puts "views: wrote $file ([file size $file] bytes)"
}
puts "views: parasitics $::parasitics"

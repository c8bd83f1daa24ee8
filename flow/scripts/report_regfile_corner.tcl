# Register file report at one corner
source $::env(FLOW_DIR)/scripts/views_corner.tcl
if {[llength $corners] != 1} {
  error "the register file report takes one corner, CORNER is $corners"
}
read_constraints

# Run the placement stage's report in a scratch folder
# It always writes 3_place_regfile.txt, which must not replace the flow's own.
set reports $::env(REPORTS_DIR)
set scratch $reports/regfile_$corner.scratch
file mkdir $scratch
set ::env(REPORTS_DIR) $scratch
source $::env(FLOW_DIR)/scripts/report_regfile.tcl
set ::env(REPORTS_DIR) $reports

# Add the fence and the session to the report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence [lindex [[$block findRegion regfile] getBoundaries] 0]
set output $reports/regfile_$corner.txt
set report [open $output w]
puts $report "corner $corner"
puts $report "database $input_odb"
puts $report "parasitics $::parasitics"
puts $report [format "fence area %.1f um2" [expr {double([$fence getDX]) * [$fence getDY] / $dbu / $dbu}]]
set scratch_report [open $scratch/3_place_regfile.txt]
puts -nonewline $report [read $scratch_report]
close $scratch_report
close $report
file delete -force $scratch
puts "report_regfile: wrote $output"

# Abstract LEF
source $::env(FLOW_DIR)/scripts/views_database.tcl

# Write the abstract
# Every layer the block uses is covered, since the top routes over the block on M8 and above only.
file mkdir $::env(VIEWS_DIR)
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef
puts "views: wrote $lef ([file size $lef] bytes) from $input_odb"

# Open the keep-out on M1 to M4
# The chip places its thermal monitor in the 20 x 20 um keep-out at the core's northeast corner and routes to it on
# M1 to M4, where the block has no shapes. Each of those layers' covers is cut into two rectangles around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout_x [expr {double([$core xMax]) / $dbu - $::env(KEEPOUT_SIZE)}]
set keepout_y [expr {double([$core yMax]) / $dbu - $::env(KEEPOUT_SIZE)}]
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set output {}
set layer ""
set cut 0
foreach line $lines {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    lappend output $line
    continue
  }
  if {$layer in {M1 M2 M3 M4} && [regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;} $line -> indent width height]} {
    lappend output [format "%sRECT 0 0 %s %.3f ;" $indent $width $keepout_y]
    lappend output [format "%sRECT 0 %.3f %.3f %s ;" $indent $keepout_y $keepout_x $height]
    set layer ""
    incr cut
    continue
  }
  lappend output $line
}
if {$cut != 4} {
  error "expected one cover on each of M1 to M4, found $cut"
}
set file [open $lef w]
puts -nonewline $file [join $output "\n"]
close $file
puts "views: keep-out at ($keepout_x, $keepout_y) opened on M1 to M4"

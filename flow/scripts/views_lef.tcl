# Abstract LEF
source $::env(FLOW_DIR)/scripts/views_database.tcl

# Write the abstract
file mkdir $::env(VIEWS_DIR)
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef
puts "views: wrote $lef ([file size $lef] bytes) from $input_odb"

# Cover the whole outline on every routing layer, except the keep-out on M1 to M4
# write_abstract_lef covers the box of the shapes only, which stops 1.4 um short of the north edge, so each
# routing layer's cover is written again from the die area. The chip places its thermal monitor in the
# 20 x 20 um keep-out at the core's northeast corner and routes to it on M1 to M4, where the block has no
# shapes. On those layers the cover is two rectangles that leave the keep-out open up to the die's north and
# east edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set keepout_x [expr {double([$core xMax]) / $dbu - $::env(KEEPOUT_SIZE)}]
set keepout_y [expr {double([$core yMax]) / $dbu - $::env(KEEPOUT_SIZE)}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die area does not start at the origin"
}
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set output {}
set in_obs 0
set layer ""
set covered {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^(\s*)LAYER (\S+) ;} $line -> indent layer]} {
    lappend output $line
    if {[regexp {^M[0-9]+$} $layer]} {
      lappend covered $layer
      if {$layer in {M1 M2 M3 M4}} {
        lappend output [format "%s RECT 0 0 %.3f %.3f ;" $indent $die_x $keepout_y]
        lappend output [format "%s RECT 0 %.3f %.3f %.3f ;" $indent $keepout_y $keepout_x $die_y]
      } else {
        lappend output [format "%s RECT 0 0 %.3f %.3f ;" $indent $die_x $die_y]
      }
    }
    continue
  } elseif {$in_obs && [regexp {^M[0-9]+$} $layer] && [regexp {^\s*(RECT|POLYGON)\M} $line]} {
    continue
  }
  lappend output $line
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    error "the abstract has no obstruction on $layer"
  }
}
set file [open $lef w]
puts -nonewline $file [join $output "\n"]
close $file
puts "views: obstructions on [join $covered {, }] over the die, keep-out at ($keepout_x, $keepout_y) open on M1 to M4"

# Layout facts for the abstract check: outline, keep-out, pins and supply straps
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give a box in um
proc um {box} {
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {double($value) / $::dbu}]]
  }
  return [join $values " "]
}

# Write the outline and the core
puts "layout die [um [$block getDieArea]]"
puts "layout core [um [$block getCoreArea]]"

# Write each pin shape with its layer
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_pin" : "pin"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "layout $kind [$bterm getName] [[$box getTechLayer] getName] [um $box]"
    }
  }
}

# Write the straps of each supply net, layer by layer
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts "layout strap [$net getName] [[$box getTechLayer] getName] [um $box]"
      }
    }
  }
}

# Count the macros
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts "layout macros $macros"
puts "layout done"

# Extracted parasitics
source $::env(FLOW_DIR)/scripts/views_database.tcl

# Refuse a database without detailed routing
# Extraction reads the detailed wires alone, and a net without them would be written with no parasitics.
set total 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr total
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  puts "views: $unrouted of $total signal nets in $input_odb have no detailed routing"
  error "SPEF needs a database after detailed routing (5_3_fill.odb or 6_final.odb), not $input_odb"
}

# Extract with the kit's rules
# The kit has one rule set, so both corners take this one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

file mkdir $::env(VIEWS_DIR)
set spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).spef
write_spef $spef
puts "views: wrote $spef ([file size $spef] bytes) from $total nets of $input_odb"

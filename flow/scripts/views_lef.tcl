# Abstract LEF
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

set input_odb $::env(INPUT_ODB)
if {![file exists $input_odb]} {
  error "database $input_odb does not exist"
}
read_db $input_odb

# Write the abstract
# Every layer the block uses is covered whole, since the top routes over the block on M8 and above only.
file mkdir $::env(VIEWS_DIR)
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef
puts "views: wrote $lef ([file size $lef] bytes) from $input_odb"

# Kit abstracts and the database of a view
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

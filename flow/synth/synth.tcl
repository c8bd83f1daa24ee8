# Synthesis
yosys -import

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate with one module for each instance
read_slang -D SYNTHESIS --threads $::env(THREADS) --top $::env(DESIGN_NAME) --keep-hierarchy \
  --blackboxed-module ugs_clock_gate -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_NAME)

# Record the instance path of every module
set module_map [open $results/1_synth.modules w]
foreach line [split [tee -q -s result.string ls] "\n"] {
  if {[regexp "^\\s+(\[^\\s\$\]+)\\\$$::env(DESIGN_NAME)\\.(\\S+)\\s*$" $line -> module path]} {
    puts $module_map "$module $path"
  }
}
close $module_map

# Map to gates, keeping the hierarchy until the end
synth -top $::env(DESIGN_NAME) -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name each flop after its register
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map clock gates, flops and logic
techmap -map $::env(FLOW_DIR)/synth/clock_gate_map.v
dfflibmap -liberty $::env(SYNTH_DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero
set constraints [open $results/1_synth.abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
set liberty_args {}
foreach lib $::env(SYNTH_LIB_FILES) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $results/1_synth.abc.constr -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)

# Give internal names a public form so that flattening prefixes them with their instance
# Sort the design by name first. splitnets adds its wires in heap pointer order, which changes from run to run,
# and the numbering follows the wire order.
sort
yosys rename -enumerate -pattern _%_
flatten
opt_clean -purge
hierarchy -top $::env(DESIGN_NAME)
check -assert -mapped

# Refuse latches other than the clock gates
set latches [tee -q -s result.string select -list $::env(DESIGN_NAME)/t:DHL* $::env(DESIGN_NAME)/t:DLL*]
if {[string trim $latches] ne ""} {
  error "latches in the netlist: $latches"
}

# Report cells by unit
set stat_file $reports/synth_stat.txt
tee -q -o $stat_file stat {*}$liberty_args
set summary {}
set units {}
foreach {unit module} $::env(SYNTH_REPORT_UNITS) {
  set patterns {}
  set module_map [open $results/1_synth.modules]
  while {[gets $module_map line] >= 0} {
    lassign $line name path
    if {$name eq $module} {
      lappend patterns "$::env(DESIGN_NAME)/c:[string map {[ ? ] ?} $path].*"
    }
  }
  close $module_map
  if {$patterns eq ""} {
    puts "no instance of $module for $unit"
    continue
  }
  select -set $unit {*}$patterns
  lappend units $unit
  tee -q -a $stat_file log "\n=== unit $unit ($module) ==="
  lappend summary $unit [tee -q -a $stat_file -s result.string stat {*}$liberty_args @$unit]
}
set rest [list $::env(DESIGN_NAME)/c:*]
foreach unit $units {
  lappend rest @$unit %d
}
tee -q -a $stat_file log "\n=== unit rest ==="
lappend summary rest [tee -q -a $stat_file -s result.string stat {*}$liberty_args {*}$rest]

# Tabulate the units
set table [open $stat_file a]
puts $table "\n=== cells by unit ==="
puts $table [format "%-14s %8s %10s" unit cells area_um2]
foreach {unit text} $summary {
  regexp {\n\s*(\d+)\s+(?:\S+\s+)?cells} $text -> cells
  regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area
  puts $table [format "%-14s %8d %10.1f" $unit $cells $area]
}
close $table

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

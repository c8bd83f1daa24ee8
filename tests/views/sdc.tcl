# Block timing on a hand-off SDC, without the sign-off tool

# Take the inputs
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
switch -- $corner {
  ss { set corner_libs $::env(SS_LIB_FILES) }
  ff { set corner_libs $::env(FF_LIB_FILES) }
  default { error "CORNER is $corner, expected ss or ff" }
}
set sdc $views/ugs_${mode}_$corner.sdc
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1140
set_thread_count $::env(THREADS)

# Read the kit, the final netlist and its parasitics as a top's session would
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $corner_libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $views/ugs.v
link_design ugs
read_spef $views/ugs.spef
puts "sdc_readback: ugs.v and ugs.spef at $corner, reading $sdc"

# Refuse any file that the SDC would source
# A hand-off SDC must stand alone, so the sign-off tool's procedures are never loaded here.
rename source sdc_readback_source
proc source {args} {
  error "the SDC sources [lindex $args end]"
}
read_sdc $sdc
rename source {}
rename sdc_readback_source source
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[llength [info commands ::$command]]} {
    error "$command is defined after reading $sdc"
  }
}
if {[namespace exists ::clock_arrival]} {
  error "the clock_arrival namespace exists after reading $sdc"
}

# Annotate again, since set_load is timed wrongly on parasitics read before it
read_spef $views/ugs.spef
puts "sdc_readback: read $sdc with no source"

# Give the worst slack of each path group
foreach side {max min} {
  report_checks -path_delay $side -format end -group_path_count 1 -digits 3
}

# Give each port's worst slack
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach {side check} {max setup min hold} {
    set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $ends $port -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      set slack none
    } else {
      set slack [format %.2f [get_property $path slack]]
    }
    puts "sdc_readback: port [get_full_name $port] $check $slack"
  }
}
puts "sdc_readback: done"

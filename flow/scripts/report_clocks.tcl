# Clock arrivals at one corner
source $::env(FLOW_DIR)/scripts/views_corner.tcl
if {[llength $corners] != 1} {
  error "the clock report takes one corner, CORNER is $corners"
}

# Delay one register's clock behind extra buffers, for the check's self-test
# Done before the parasitics are annotated, so that the new nets get them too. A routed database then refuses
# the unrouted buffer nets, so the self-test runs on a database from before detailed routing.
if {[info exists ::env(SELFTEST_DELAY_PIN)]} {
  set delayed_pin [get_pins $::env(SELFTEST_DELAY_PIN)]
  if {[llength $delayed_pin] != 1} {
    error "SELFTEST_DELAY_PIN $::env(SELFTEST_DELAY_PIN) matches [llength $delayed_pin] pins, expected one"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[sta::sta_to_db_pin $delayed_pin] getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set index 0} {$index < $::env(SELFTEST_DELAY_BUFFERS)} {incr index} {
    insert_buffer -net [get_nets -of_objects $delayed_pin] -load_pins $delayed_pin -buffer_cell BUFx2_ASAP7_75t_L \
      -location $location -buffer_name selftest_clock_delay_$index -net_name selftest_clock_delay_$index
  }
  set doctored "[get_full_name $delayed_pin] behind $::env(SELFTEST_DELAY_BUFFERS) extra BUFx2"
  puts "report_clocks: self-test, $doctored"
}

read_constraints

# Measure the arrival at every register clock pin
# The SDC's own procedure gives the arrival, midway between early and late, that its port budgets count from.
# It leaves out clock gates and the SRAMs.
source /opt/signoff/sdc.tcl
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set register_pin {}
dict for {clock pins} $arrivals {
  dict for {pin times} $pins {
    dict set register_pin [get_full_name [$pin instance]] [list $clock [get_full_name $pin] [dict get $times $corner]]
  }
}
puts "report_clocks: [dict size $register_pin] register clock pins measured"

# Find the registers on port paths
# A register counts if a path from one of the inputs ends at it, or a path to one of the outputs starts at it.
set port_patterns {s_axis_ch_* m_axis_grp_* apb_*}
proc matching_ports {ports patterns} {
  set found {}
  foreach port $ports {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $port]]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}
set inputs [matching_ports [all_inputs] $port_patterns]
set outputs [matching_ports [all_outputs] $port_patterns]
set port_registers {}
set other_ends {}
foreach {side ports} [list -from $inputs -to $outputs] {
  if {![llength $ports]} {
    continue
  }
  set per_endpoint [expr {$side eq "-from" ? 1 : 1000}]
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 \
                  -endpoint_path_count $per_endpoint -unique_paths_to_endpoint] {
    if {$side eq "-from"} {
      set pin [get_property $path endpoint]
      set port [get_full_name [get_property $path startpoint]]
    } else {
      set pin [get_property $path startpoint]
      set port [get_full_name [get_property $path endpoint]]
    }
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [get_full_name [$pin instance]]
    if {[dict exists $register_pin $inst]} {
      dict lappend port_registers $inst $port
    } else {
      dict set other_ends [get_full_name $pin] $port
    }
  }
}
puts "report_clocks: [llength $inputs] inputs and [llength $outputs] outputs, [dict size $port_registers] port registers"

# Find the SRAM clock pins
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [get_pins "[string map {\\ {}} [$inst getName]]/clk"]
  }
}

# Write the report
# Times are in ps, the mean over every register of the clock.
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/clocks_$corner.txt w]
puts $report "corner $corner"
puts $report "database $input_odb"
puts $report "parasitics $::parasitics"
if {[info exists doctored]} {
  puts $report "selftest $doctored"
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set period [expr {1e12 * [$clock period]}]
  set times {}
  dict for {inst entry} $register_pin {
    lassign $entry register_clock pin time
    if {$register_clock eq $name} {
      lappend times [expr {1e12 * $time}]
    }
  }
  if {![llength $times]} {
    puts $report "clock $name period $period registers 0"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "clock %s period %.1f registers %d min %.1f max %.1f mean %.1f spread %.1f" \
    $name $period [llength $times] $low $high $mean [expr {$high - $low}]]
  set mean_of($name) $mean

  # List the SRAM clock pins against the register mean
  foreach pin $sram_pins {
    set vertex [lindex [$pin vertices] 0]
    set at [::clock_arrival::at_vertex $vertex rise]
    if {[dict exists $at $name $corner]} {
      set time [expr {1e12 * [dict get $at $name $corner]}]
      puts $report [format "sram %s %.1f %+.1f %s" $name $time [expr {$time - $mean}] [get_full_name $pin]]
    }
  }

  # List the port registers against the register mean
  dict for {inst ports} $port_registers {
    lassign [dict get $register_pin $inst] register_clock pin time
    if {$register_clock ne $name} {
      continue
    }
    set time [expr {1e12 * $time}]
    set ports [lsort -unique $ports]
    set shown [lindex $ports 0]
    if {[llength $ports] > 1} {
      append shown ",+[expr {[llength $ports] - 1}]"
    }
    puts $report [format "port %s %.1f %+.1f %s %s" $name $time [expr {$time - $mean}] $pin $shown]
  }
}
dict for {pin port} $other_ends {
  puts $report "unclocked_end $pin $port"
}
close $report
puts "report_clocks: wrote $::env(REPORTS_DIR)/clocks_$corner.txt"

# Timing report of the final layout at one corner and mode
# Sourced by views_timing.tcl once the source SDC is read and its port delays recorded.
set report_file $::env(VIEWS_DIR)/timing_${mode}_$corner.rpt
set scratch $report_file.part
set report [open $report_file w]
puts $report "timing ugs mode $mode corner $corner"
puts $report "database $input_odb"
puts $report "parasitics $::parasitics"
puts $report "sdc $::sdc_file"
puts $report "generator flow/scripts/report_timing.tcl"

# Copy a report command's output into the report
proc report_section {command} {
  uplevel #0 [concat $command [list > $::scratch]]
  set file [open $::scratch]
  puts -nonewline $::report [read $file]
  close $file
  file delete $::scratch
}

# Summarize each path group: worst and total negative slack, failing endpoints
# The group names are the timer's own: a clock for paths captured by it, "path delay" for set_max_delay.
puts $report "\n== summary by path group"
puts $report [format "%-6s %-12s %10s %10s %8s %s" side group wns_ps tns_ps failing worst_endpoint]
foreach {side check} {max setup min hold} {
  uplevel #0 [list report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -digits 3 > $scratch]
  set file [open $scratch]
  set lines [split [read $file] "\n"]
  close $file
  file delete $scratch
  set group ""
  set groups {}
  foreach line $lines {
    if {[regexp {^\S+/\S+ group (.+)$} $line -> group]} {
      dict set groups $group [list "" 0.0 0 ""]
      continue
    }
    if {$group eq "" || ![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack state]} {
      continue
    }
    lassign [dict get $groups $group] worst total failing worst_endpoint
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_endpoint $endpoint
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set groups $group [list $worst $total $failing $worst_endpoint]
  }
  if {![dict size $groups]} {
    error "report_checks gave no $check path group"
  }
  dict for {group entry} $groups {
    lassign $entry worst total failing worst_endpoint
    puts $report [format "%-6s %-12s %10.2f %10.2f %8d %s" $check [string map {" " _} $group] $worst $total \
      $failing $worst_endpoint]
  }
}

# Summarize each pair of launch and capture clocks
puts $report "\n== summary by clock"
puts $report [format "%-6s %-6s %-6s %10s %s" side from to wns_ps worst_endpoint]
foreach {side check} {max setup min hold} {
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      set path [lindex [find_timing_paths -from $from -to $to -path_delay $side -sort_by_slack -group_path_count 1] 0]
      if {$path eq ""} {
        puts $report [format "%-6s %-6s %-6s %10s %s" $check [get_name $from] [get_name $to] none -]
        continue
      }
      puts $report [format "%-6s %-6s %-6s %10.2f %s" $check [get_name $from] [get_name $to] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Give each port's worst slack with the budget it is timed against
# A budget is the source SDC's external delay, counted from the mean register clock arrival where the SDC
# names a reference register. A port with no path on a side shows none. The slack is taken from the port's
# paths, since the pin's slack property gives the input delay negated on a port whose paths a constant stops.
set interfaces {s_axis_ch_ m_axis_grp_ apb_ scan_}
puts $report "\n== port slack"
puts $report [format "%-22s %-6s %-6s %-6s %10s %10s" port dir side clock budget_ps slack_ps]
set port_worst {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set prefix ""
  foreach interface $interfaces {
    if {[string match $interface* $name]} {
      set prefix $interface
    }
  }
  set direction [get_property $port direction]
  foreach {side check} {max setup min hold} {
    set budget -
    set clock -
    if {[dict exists $port_delays $name]} {
      foreach entry [dict get $port_delays $name] {
        lassign $entry delay_side delay delay_clock referenced
        if {$delay_side in [list $side all min_max]} {
          set budget [format %.1f $delay]
          set clock $delay_clock
        }
      }
    }
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $ends $port -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      set slack none
    } else {
      set slack [format %.2f [get_property $path slack]]
      if {$prefix ne ""} {
        set key [list $prefix $direction $check]
        if {![dict exists $port_worst $key] || $slack < [lindex [dict get $port_worst $key] 0]} {
          dict set port_worst $key [list $slack $name $budget]
        }
      }
    }
    puts $report [format "%-22s %-6s %-6s %-6s %10s %10s" $name $direction $check $clock $budget $slack]
  }
}

# Summarize the interfaces against their budgets
puts $report "\n== interfaces"
puts $report [format "%-12s %-6s %-6s %10s %10s %s" interface dir side budget_ps slack_ps worst_port]
foreach interface $interfaces {
  foreach direction {input output} {
    foreach check {setup hold} {
      set key [list $interface $direction $check]
      if {[dict exists $port_worst $key]} {
        lassign [dict get $port_worst $key] slack name budget
        puts $report [format "%-12s %-6s %-6s %10s %10.2f %s" $interface $direction $check $budget $slack $name]
      } else {
        puts $report [format "%-12s %-6s %-6s %10s %10s %s" $interface $direction $check - none -]
      }
    }
  }
}

# Check the register file's read ports in the functional mode
# Port 0 carries the shared user to every lane, port l + 1 the partner of lane l.
if {$mode eq "func"} {
  puts $report "\n== read ports"
  puts $report [format "%-5s %5s %10s %10s %s" port pins setup_ps hold_ps worst_setup_endpoint]
  set lanes [llength [get_cells {u_corr.g_lane[*].u_lane.in_valid*}]]
  for {set port 0} {$port <= $lanes} {incr port} {
    if {$port == 0} {
      set pins [get_pins {u_corr.g_lane[*].u_lane.in_shared[*]*/D}]
    } else {
      set pins [get_pins "u_corr.g_lane\[[expr {$port - 1}]\].u_lane.in_partner\[*\]*/D"]
    }
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $pins -path_delay $side -sort_by_slack -group_path_count 1] 0]
      lappend slacks [get_property $path slack] [get_full_name [get_property $path endpoint]]
    }
    lassign $slacks setup setup_endpoint hold hold_endpoint
    puts $report [format "%-5d %5d %10.2f %10.2f %s" $port [llength $pins] $setup $hold $setup_endpoint]
  }
}

# Report the worst path of each interface in full
foreach interface $interfaces {
  foreach direction {input output} {
    foreach {side check} {max setup min hold} {
      set key [list $interface $direction $check]
      if {![dict exists $port_worst $key]} {
        continue
      }
      set name [lindex [dict get $port_worst $key] 1]
      puts $report "\n== interface path $interface $direction $check"
      set ends [expr {$direction eq "input" ? "-from" : "-to"}]
      report_section [list report_checks $ends [get_ports $name] -path_delay $side -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 2]
    }
  }
}

# Report the ten worst paths of each path group in full
foreach {side check} {max setup min hold} {
  puts $report "\n== worst paths $check"
  report_section [list report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2]
}
puts $report "\n== end"
close $report
puts "views: wrote $report_file"

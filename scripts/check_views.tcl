# Top-level read-back of the ugs views at one corner

# Take the inputs
# CORNER is ss or ff and VIEWS_DIR holds the views. PLATFORM_DIR defaults to $FLOW_HOME/platforms/asap7,
# TOP_VERILOG to tests/views/top.v and CHECK_DIR, for the reports, to build/views-check/CORNER.
set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  error "CORNER is $corner, expected ss or ff"
}
set views $::env(VIEWS_DIR)
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set root [file dirname [file dirname [file normalize [info script]]]]
set top_verilog $root/tests/views/top.v
if {[info exists ::env(TOP_VERILOG)]} {
  set top_verilog $::env(TOP_VERILOG)
}
set check_dir $root/build/views-check/$corner
if {[info exists ::env(CHECK_DIR)]} {
  set check_dir $::env(CHECK_DIR)
}
file mkdir $check_dir
set failed 0
source $platform/liberty_suppressions.tcl

# Print one verdict and remember a failure
proc verdict {item passed detail} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] 3 $::corner $item: $detail"
  flush stdout
  if {!$passed} {
    set ::failed 1
  }
}

# List up to ten names after a count, or nothing
proc listed {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? {, ...} : {}}])"
}

# Read the kit and the views as a top would
# Any error here ends the check: a view that cannot be read is a failure.
set kit_corner [string toupper $corner]
set kit_libs [list AO_LVT_${kit_corner}_nldm_211120.lib.gz INVBUF_LVT_${kit_corner}_nldm_220122.lib.gz \
  OA_LVT_${kit_corner}_nldm_211120.lib.gz SEQ_LVT_${kit_corner}_nldm_220123.lib \
  SIMPLE_LVT_${kit_corner}_nldm_211120.lib.gz]
set macro_lib $views/ugs_$corner.lib
puts "check_views: reading the kit at $kit_corner and $views at $corner"
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $views/ugs.lef
  foreach lib $kit_libs {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
  read_liberty $macro_lib
  read_verilog $top_verilog
  link_design top
} message]} {
  verdict read 0 "reading or linking failed: $message"
  exit 1
}

# Find the macro in both views
set master [[ord::get_db] findMaster ugs]
set lib_cell [get_lib_cells -quiet ugs_$corner/ugs]
if {$master eq "NULL" || [llength $lib_cell] != 1} {
  verdict read 0 "LEF master ugs: [expr {$master eq {NULL} ? {missing} : {found}}],\
    Liberty cell ugs_$corner/ugs: [expr {[llength $lib_cell] ? {found} : {missing}}]"
  exit 1
}
verdict read 1 "LEF master ugs is [$master getType], Liberty cell ugs_$corner/ugs from [file tail $macro_lib]"

# Check that every instance resolved to a Liberty cell and a LEF master
set block [ord::get_db_block]
set unresolved {}
foreach inst [get_cells *] {
  set db_inst [$block findInst [get_full_name $inst]]
  if {[llength [get_property $inst liberty_cell]] == 0 || $db_inst eq "NULL"} {
    lappend unresolved "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}

# Check that every net of the top joins a driver to a load
# A port the LEF lacks is left out of the linked macro without a message, so its net dangles.
set dangling {}
foreach net [get_nets *] {
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    lappend dangling [get_full_name $net]
  }
}
verdict link [expr {[llength $unresolved] == 0 && [llength $dangling] == 0}] \
  "[llength [get_cells *]] instances, [llength $unresolved] unresolved[listed $unresolved],\
  [llength [get_nets *]] nets, [llength $dangling] of them without a driver and a load[listed $dangling]"

# Match the Liberty pins to the LEF pins of the macro
# Each bit pin of the Liberty cell needs a LEF pin of the same direction. VDD and VSS are power pins in the LEF.
set lib_bits 0
set mismatched {}
set power_as_signal {}
foreach lib_pin [get_lib_pins ugs_$corner/ugs/*] {
  if {[$lib_pin is_bus]} {
    continue
  }
  incr lib_bits
  set name [get_full_name $lib_pin]
  set direction [get_property $lib_pin direction]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend mismatched "$name (no LEF pin)"
  } elseif {[$mterm getSigType] in {POWER GROUND}} {
    lappend power_as_signal "$name ($direction)"
  } elseif {[string tolower [$mterm getIoType]] ne $direction} {
    lappend mismatched "$name (Liberty $direction, LEF [$mterm getIoType])"
  }
}
set lef_signals 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr lef_signals
  if {[llength [get_lib_pins -quiet ugs_$corner/ugs/[$mterm getName]]] == 0} {
    lappend mismatched "[$mterm getName] (no Liberty pin)"
  }
}
set detail "$lib_bits Liberty bit pins, $lef_signals LEF signal pins, [llength $mismatched]\
  mismatched[listed $mismatched]"
if {[llength $power_as_signal]} {
  append detail "; LEF power pins that the Liberty declares as signal pins: [join $power_as_signal {, }]"
}
verdict "lef-liberty pins" [expr {[llength $mismatched] == 0}] $detail

# Constrain the top
# The block's own port budgets, against ideal clocks: STA then takes the macro's clock insertion out of its
# arcs, so that the budgets count from the macro's registers as in the block's SDC.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set core_inputs [get_ports {s_axis_ch_tdata[*] s_axis_ch_tuser[*] s_axis_ch_tlast s_axis_ch_tvalid rst_n}]
set_input_delay -clock clk -max 500 $core_inputs
set_input_delay -clock clk -min 0 $core_inputs
set_input_delay -clock clk -max 445 [get_ports m_axis_grp_tready]
set_input_delay -clock clk -min 0 [get_ports m_axis_grp_tready]
set_output_delay -clock clk -max 500 [get_ports s_axis_ch_tready]
set_output_delay -clock clk -min 0 [get_ports s_axis_ch_tready]
set core_outputs [get_ports {m_axis_grp_tdata[*] m_axis_grp_tlast m_axis_grp_tvalid scan_out[0] scan_out[1]
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk -max 445 $core_outputs
set_output_delay -clock clk -min 0 $core_outputs
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] presetn}]
set_input_delay -clock pclk -max 4000 $apb_inputs
set_input_delay -clock pclk -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_output_delay -clock pclk -max 4000 $apb_outputs
set_output_delay -clock pclk -min 0 $apb_outputs

# Sort the macro's pins by the arcs the top sees on them
set checked_max {}
set checked_min {}
set roles {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_ugs]]] {
  set role [$edge role]
  dict incr roles $role
  set to [get_full_name [$edge to_pin]]
  if {$role in {setup recovery}} {
    dict set checked_max $to $role
  } elseif {$role in {hold removal}} {
    dict set checked_min $to $role
  } elseif {$role eq "Reg Clk to Q"} {
    dict set checked_max $to $role
    dict set checked_min $to $role
  }
}
set role_counts {}
dict for {role count} $roles {
  lappend role_counts "$count $role"
}
puts "check_views: macro arcs at the top: [join $role_counts {, }]"

# Find a constrained path at each macro pin that carries an arc, and the worst of them
# An input pin is the endpoint of its check; an output pin is passed through.
set unconstrained {}
set without_arcs {}
set worst [dict create max {} min {}]
foreach pin [get_pins u_ugs/*] {
  set name [get_full_name $pin]
  set port [get_property $pin lib_pin_name]
  if {$port in {clk pclk VDD VSS}} {
    continue
  }
  if {![dict exists $checked_max $name] && ![dict exists $checked_min $name]} {
    lappend without_arcs $port
    continue
  }
  set through [expr {[get_property $pin direction] eq "output" ? "-through" : "-to"}]
  foreach {side checked} [list max $checked_max min $checked_min] {
    if {![dict exists $checked $name]} {
      continue
    }
    set path [lindex [find_timing_paths $through $pin -path_delay $side] 0]
    if {$path eq ""} {
      lappend unconstrained "$port ($side)"
      continue
    }
    set slack [get_property $path slack]
    if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
verdict "macro paths" [expr {[llength $unconstrained] == 0}] \
  "[dict size $checked_max] pins with setup or clock-to-output arcs, [dict size $checked_min] with hold or\
  clock-to-output arcs, [llength $unconstrained] of them without a constrained\
  path[listed $unconstrained]; [llength $without_arcs] pins carry no arc[listed $without_arcs]"

# Report the worst paths and slacks
# The macro's worst paths decide the timing figures. The whole top's worst, which may lie at the top's own
# registers, is reported beside them, and its five worst paths of each side land in the check folder.
set summary {}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} \
    > $check_dir/checks_$side.txt
  report_worst_slack -$side -digits 1
  set top_worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$top_worst ne ""} {
    puts [format "check_views: whole top, worst %s slack %.1f ps at %s" $side [get_property $top_worst slack] \
      [get_full_name [get_property $top_worst endpoint]]]
  }
  if {[dict get $worst $side] eq ""} {
    lappend summary "no $side path at the macro"
    continue
  }
  lassign [dict get $worst $side] slack start end
  lappend summary [format "macro worst %s slack %.1f ps (%s to %s)" $side $slack $start $end]
  report_checks -path_delay $side -from $start -to $end -format full_clock_expanded > $check_dir/macro_$side.txt
}
report_tns -digits 1
verdict "timing" [expr {[llength [lsearch -all $summary {no *}]] == 0}] [join $summary "; "]
puts "check_views: reports in $check_dir"

if {$failed} {
  exit 1
}

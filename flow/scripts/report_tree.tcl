# Clock tree report at one corner
source $::env(FLOW_DIR)/scripts/views_corner.tcl
if {[llength $corners] != 1} {
  error "the tree report takes one corner, CORNER is $corners"
}
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk each tree from its port, level by level
# A cell counts at the level of its clock input, 1 for the loads of the port net. Dummy loads are the tree
# builder's balancing cells, which drive nothing. Any other load on a clock net is counted under others.
set registers {}
set srams {}
set gates {}
foreach name {level_buffers level_gates level_dummies level_registers level_srams level_others level_y level_masters
              gate_buffers} {
  set $name {}
}
foreach clock_name {clk pclk} {
  set frontier [list [list [[$block findBTerm $clock_name] getNet] ungated]]
  for {set level 1} {[llength $frontier]} {incr level} {
    set next {}
    foreach entry $frontier {
      lassign $entry net gate
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set key [list $clock_name $level]
        if {[[$inst getMaster] isBlock]} {
          lappend srams [list $inst $clock_name $level $net]
          dict incr level_srams $key
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          dict set gates [$inst getName] [list $inst $clock_name $level]
          dict incr level_gates $key
          dict lappend level_y $key [lindex [$inst getLocation] 1]
          lappend next [list [output_net $inst] [$inst getName]]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
          set out [output_net $inst]
          if {$out eq "NULL" || ![llength [$out getITerms]]} {
            dict incr level_dummies $key
            continue
          }
          dict incr level_buffers $key
          dict incr level_masters [list {*}$key $master]
          dict lappend level_y $key [lindex [$inst getLocation] 1]
          if {$gate ne "ungated"} {
            dict incr gate_buffers $gate
          }
          lappend next [list $out $gate]
        } elseif {$pin eq "CLK"} {
          dict set registers [$inst getName] [list $inst $clock_name $level $gate]
          dict incr level_registers $key
        } else {
          dict incr level_others $key
        }
      }
    }
    set frontier $next
  }
  set depth($clock_name) [expr {$level - 1}]
}
puts "report_tree: [dict size $registers] registers, [dict size $gates] clock gates, [llength $srams] SRAM clock pins"

# Write under a temporary name, so that a failed run leaves no report that looks whole
file mkdir $::env(REPORTS_DIR)
set report_file $::env(REPORTS_DIR)/tree_$corner.txt
set report [open $report_file.partial w]
puts $report "corner $corner"
puts $report "database $input_odb"
puts $report "parasitics $::parasitics"

# Write the levels
# y is the span of the level's buffers and gates in um, from the south edge.
foreach clock_name {clk pclk} {
  puts $report "\ntree $clock_name levels $depth($clock_name)"
  puts $report [format "%-5s %7s %5s %7s %9s %5s %6s %15s  %s" level buffers gates dummies registers srams others y_um \
    masters]
  for {set level 1} {$level <= $depth($clock_name)} {incr level} {
    set key [list $clock_name $level]
    set counts {}
    foreach name {level_buffers level_gates level_dummies level_registers level_srams level_others} {
      lappend counts [expr {[dict exists [set $name] $key] ? [dict get [set $name] $key] : 0}]
    }
    set span -
    if {[dict exists $level_y $key]} {
      set ys [dict get $level_y $key]
      set span [format "%.1f-%.1f" [microns [tcl::mathfunc::min {*}$ys]] [microns [tcl::mathfunc::max {*}$ys]]]
    }
    set masters {}
    dict for {master_key count} $level_masters {
      if {[lrange $master_key 0 1] eq $key} {
        lappend masters "[string map {_ASAP7_75t {}} [lindex $master_key 2]]:$count"
      }
    }
    puts $report [format "%-5d %7d %5d %7d %9d %5d %6d %15s  %s" $level {*}$counts $span [join [lsort $masters] " "]]
  }
}

# Measure the clock arrival at each sink
# The latency is taken midway between the early and late arrival of the rising edge, as the SDC's port budgets
# count it, so the derates cancel.
proc arrival {pin} {
  set times {}
  foreach side {min max} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

set latency {}
dict for {name entry} $registers {
  dict set latency $name [arrival [get_pins "[string map {\\ {}} $name]/CLK"]]
}

# Sort the sinks into groups
# Gates of one family differ in their indices alone and are pooled on a line of their own.
set groups {}
dict for {name entry} $registers {
  lassign $entry inst clock_name level gate
  set time [dict get $latency $name]
  if {$gate eq "ungated"} {
    dict lappend groups [list ungated $clock_name] $time
  } else {
    dict lappend groups [list gate $gate] $time
    dict lappend groups [list family [regsub -all {\\\[[0-9]+\\\]} $gate {[*]}]] $time
  }
  dict lappend groups [list all $clock_name] $time
}
foreach entry $srams {
  lassign $entry inst clock_name level net
  set time [arrival [get_pins "[string map {\\ {}} [$inst getName]]/clk"]]
  dict lappend groups [list sram $clock_name] $time
  dict set sram_latency [$inst getName] $time
}

# Find the registers on port paths
# A register counts if a path from one of the stream or APB inputs ends at it, or a path to one of those
# outputs starts at it.
set port_patterns {s_axis_ch_* m_axis_grp_* apb_*}
set inputs {}
set outputs {}
foreach port [all_inputs] {
  foreach pattern $port_patterns {
    if {[string match $pattern [get_full_name $port]]} {
      lappend inputs $port
    }
  }
}
foreach port [all_outputs] {
  foreach pattern $port_patterns {
    if {[string match $pattern [get_full_name $port]]} {
      lappend outputs $port
    }
  }
}
set port_registers {}
foreach {side ports} [list -from $inputs -to $outputs] {
  set per_endpoint [expr {$side eq "-from" ? 1 : 1000}]
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 \
                  -endpoint_path_count $per_endpoint -unique_paths_to_endpoint] {
    set pin [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
    if {![$pin is_top_level_port]} {
      set name [get_full_name [$pin instance]]
      foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        if {[dict exists $registers $candidate]} {
          dict set port_registers $candidate 1
        }
      }
    }
  }
}
dict for {name unused} $port_registers {
  set clock_name [lindex [dict get $registers $name] 1]
  dict lappend groups [list ports $clock_name] [dict get $latency $name]
}
puts "report_tree: [dict size $port_registers] port registers"

# Write the latency and skew per group
proc group_line {report kind name times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-7s %-48s %5d %7.1f %7.1f %7.1f %6.1f" $kind $name [llength $times] $low $mean $high \
    [expr {$high - $low}]]
}
puts $report "\nlatency in ps, midway between early and late arrival, skew as max - min within the group"
puts $report [format "%-7s %-48s %5s %7s %7s %7s %6s" kind group sinks min mean max skew]
foreach kind {all ungated sram ports family gate} {
  foreach key [lsort [dict keys $groups]] {
    if {[lindex $key 0] eq $kind} {
      group_line $report $kind [lindex $key 1] [dict get $groups $key]
    }
  }
}

# List the SRAM clock pins
puts $report "\nsram clock pins"
puts $report [format "%-40s %5s %-24s %7s" sram level net latency]
foreach entry $srams {
  lassign $entry inst clock_name level net
  puts $report [format "%-40s %5d %-24s %7.1f" [$inst getName] $level [$net getName] \
    [dict get $sram_latency [$inst getName]]]
}

# List the clock gates
puts $report "\nclock gates, location in um, fanout as registers and tree buffers behind the gate"
puts $report [format "%-48s %-18s %5s %8s %8s %9s %7s" gate master level x y registers buffers]
set gate_registers {}
dict for {name entry} $registers {
  set gate [lindex $entry 3]
  if {$gate ne "ungated"} {
    dict incr gate_registers $gate
  }
}
foreach name [lsort [dict keys $gates]] {
  lassign [dict get $gates $name] inst clock_name level
  lassign [$inst getLocation] x y
  set count [expr {[dict exists $gate_registers $name] ? [dict get $gate_registers $name] : 0}]
  set buffers [expr {[dict exists $gate_buffers $name] ? [dict get $gate_buffers $name] : 0}]
  puts $report [format "%-48s %-18s %5d %8.1f %8.1f %9d %7d" $name [string map {_ASAP7_75t {}} [[$inst getMaster] getName]] \
    $level [microns $x] [microns $y] $count $buffers]
}

# Trace the scan chains back from scan_out
# A chain passes through buffers and inverters, SDFH flops (SI to QN) and the scan muxes of the cleared flops
# (A2 to QN).
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set start [$block findBTerm "scan_in\[$index\]"]
  set stages {}
  for {set step 0} {$step < 100000} {incr step} {
    if {[lsearch -exact [$net getBTerms] $start] >= 0} {
      return [lreverse $stages]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend stages $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DFFASRHQN* $master]} {
      lappend stages $inst
      set mux [$block findInst "[string map {\\ {}} [$inst getName]]_scan_mux"]
      set net [[$mux findITerm A2] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan chain $index runs into $master [$inst getName]"
    }
    if {$net eq "NULL"} {
      error "scan chain $index: [$inst getName] has no scan input net"
    }
  }
  error "scan chain $index does not reach scan_in"
}

# Count the neighbour pairs on one leaf
# The leaf is the cell that drives the flop's clock pin, a tree buffer or a clock gate.
puts $report "\nscan chains, neighbour pairs in shift order, wire as the sum of neighbour distances in um"
puts $report [format "%-5s %-5s %6s %9s %10s %9s %9s" chain clock flops same_leaf other_leaf same_gate wire_um]
set total_same 0
set total_other 0
set chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_APB)}]
for {set index 0} {$index < $chains} {incr index} {
  set stages [trace_chain $index]
  set same_leaf 0
  set other_leaf 0
  set same_gate 0
  set wire 0
  set previous ""
  foreach inst $stages {
    set entry [dict get $registers [$inst getName]]
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign $previous previous_leaf previous_gate previous_x previous_y
      if {$leaf eq $previous_leaf} {
        incr same_leaf
      } else {
        incr other_leaf
      }
      if {[lindex $entry 3] eq $previous_gate} {
        incr same_gate
      }
      incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous [list $leaf [lindex $entry 3] $x $y]
  }
  incr total_same $same_leaf
  incr total_other $other_leaf
  puts $report [format "%-5d %-5s %6d %9d %10d %9d %9.1f" $index [lindex [dict get $registers [[lindex $stages 0] getName]] 1] \
    [llength $stages] $same_leaf $other_leaf $same_gate [microns $wire]]
}
puts $report [format "%-5s %-5s %6s %9d %10d" all - - $total_same $total_other]
close $report
file rename -force $report_file.partial $report_file
puts "report_tree: wrote $report_file"

# Detailed route of the ECO

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(RESULTS_DIR)/5_3_eco_repaired.odb

set start [clock seconds]
proc progress {step} {
  puts [format "eco route: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set unwire_file $::env(RESULTS_DIR)/5_3_eco_unwire.txt
set full_route [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]

proc unwire {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# Keep the routed layout when the repair changed nothing
if {[design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_3_eco.odb
  progress "no net to route, database written"
  exit
}

# Take every signal wire off for a full detailed route
# The global route's guides stay, so the full route follows the incremental one.
if {$full_route} {
  set destroyed 0
  foreach net [$block getNets] {
    incr destroyed [unwire $net]
  }
  progress "$destroyed wires taken off"
}

# Take the wires off nets whose kept wiring ends on a gcell line over a pin
# The router splits a wire where it crosses a worker's edge. When such a split end lies on a pin shape of its
# own net (the long M2 pins of SDFHx1), a later worker whose edge falls on that gcell line finds the pin
# without any access point inside it and stops with DRT-1231, on a net that the ECO never touched.
proc split_ends {run lines_x lines_y} {
  set ends {}
  for {set index 0} {$index < [llength $run]} {incr index} {
    lassign [lindex $run $index] x y extension
    if {$extension != 0} {
      continue
    }
    set neighbour [lindex $run [expr {$index > 0 ? $index - 1 : 1}]]
    if {$neighbour eq ""} {
      continue
    }
    if {[lindex $neighbour 1] == $y ? [dict exists $lines_x $x] : [dict exists $lines_y $y]} {
      lappend ends $x $y
    }
  }
  return $ends
}
proc split_pin_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x {}
  set lines_y {}
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set ends {}
    set run {}
    $decoder begin [$net getWire]
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lappend run [concat [$decoder getPoint] -1]
      } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lappend run [$decoder getPoint_ext]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
        lappend ends {*}[split_ends $run $lines_x $lines_y]
        set run [lrange $run end end]
      } elseif {$opcode != $::odb::dbWireDecoder_ITERM && $opcode != $::odb::dbWireDecoder_BTERM
                && $opcode != $::odb::dbWireDecoder_RULE && $opcode != $::odb::dbWireDecoder_RECT} {
        lappend ends {*}[split_ends $run $lines_x $lines_y]
        set run {}
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
          break
        }
      }
    }
    foreach {x y} $ends {
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          puts "eco route: [$net getName] ends at ($x, $y) on a gcell line over a pin"
          dict set found [$net getName] 1
        }
      }
    }
  }
  return [dict keys $found]
}
if {!$full_route} {
  set split_nets [split_pin_nets $block]
  set destroyed 0
  foreach name $split_nets {
    incr destroyed [unwire [$block findNet $name]]
  }
  progress "[llength $split_nets] nets end on a pin at a gcell line, $destroyed wires taken off"
}

# Take the wires off the clock port nets
# The in-place router loses a clock port's connection when it rips up a wire that reaches the off-grid port pin
# (DRT-0206 on pclk in eco-4, route-4 and eco-1.1), so both port nets are routed again from their ports.
if {!$full_route} {
  set destroyed 0
  foreach port {clk pclk} {
    incr destroyed [unwire [[$block findBTerm $port] getNet]]
  }
  progress "$destroyed clock port nets taken off"
}

# Take the wires off the nets that stopped an earlier attempt
set unwired {}
if {!$full_route && [file exists $unwire_file]} {
  set stream [open $unwire_file]
  set unwired [split [string trim [read $stream]] "\n"]
  close $stream
  set destroyed 0
  foreach name $unwired {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $unwire_file not found"
    }
    incr destroyed [unwire $net]
  }
  progress "[llength $unwired] nets of earlier attempts, $destroyed wires taken off"
}

# Route on the guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete $reports/5_3_eco_drc.rpt
set failed [catch {
  tee -variable route_log [list detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 \
    -drc_report_iter_step 10 -verbose 1]
} message]

# Note the nets of pins without access point for the next attempt
# Exit code 3 asks for another incremental attempt. A failure of any other kind, or one that names no new net,
# falls through to the full route.
if {$failed} {
  if {$full_route || ![string match "*DRT-1231*" $message]} {
    error "detailed route failed: $message"
  }
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$pins eq ""} {
    error "detailed route stopped with DRT-1231, but no pin was found in its messages"
  }
  set new_nets {}
  foreach {line pin} $pins {
    set separator [string last "/" $pin]
    set owner [string range $pin 0 [expr {$separator - 1}]]
    set term_name [string range $pin [expr {$separator + 1}] end]
    if {$owner eq "PIN"} {
      set term [$block findBTerm $term_name]
      set inst "NULL"
    } else {
      set inst [$block findInst $owner]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "pin $pin not found"
    }
    set nets [list [$term getNet]]

    # Widen to the cell's other signal nets when the pin's own net did not clear it
    if {[[$term getNet] getName] in $unwired && $inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
    foreach net $nets {
      if {[$net getName] ni $unwired && [$net getName] ni $new_nets} {
        lappend new_nets [$net getName]
      }
    }
  }
  if {$new_nets eq ""} {
    error "DRT-1231 again on nets that earlier attempts had unwired"
  }
  set stream [open $unwire_file a]
  puts $stream [join $new_nets "\n"]
  close $stream
  progress "DRT-1231 on [expr {[llength $pins] / 2}] pins, [llength $new_nets] nets noted for the next attempt"
  exit 3
}
progress "routed"

# Check markers and antennas
# The kit's technology LEF has no antenna rules, so the antenna check is expected to report nothing.
set markers [regexp -all {violation type:} [read [set stream [open $reports/5_3_eco_drc.rpt]]]]
close $stream
if {$markers > 0} {
  error "$markers router markers remain"
}
check_antennas -report_file $reports/5_3_eco_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(RESULTS_DIR)/5_3_eco.odb
progress "database written"

# Scan chain order by clock leaf

proc scan_input {inst} {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    set mux [[ord::get_db_block] findInst "[string map {\\ {}} [$inst getName]]_scan_mux"]
    return [$mux findITerm A2]
  }
  return [$inst findITerm SI]
}

proc leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getFirstOutput]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc place_of {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [[$object getInst] getLocation]
}

# Trace a chain back from scan_out
# The buffers from scan_in to the first flop and from the last flop to scan_out stay in place: the head is the
# net on the first flop's scan input, the tail the pin loaded by the last flop. Buffers between flops that only
# carried the chain are removed once it is stitched again.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set net [$out_port getNet]
  set tail $out_port
  set stages {}
  set passed {}
  set segment {}
  while {[lsearch -exact [$net getBTerms] $in_port] < 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFFASRHQN)} $master]} {
      if {[llength $stages]} {
        lappend passed {*}$segment
      }
      set segment {}
      lappend stages $inst
      set net [[scan_input $inst] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {![llength $stages]} {
        set tail [$inst findITerm A]
      }
      lappend segment $inst
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan chain $index runs into $master [$inst getName]"
    }
    if {$net eq "NULL"} {
      error "scan chain $index: [$inst getName] has no input net"
    }
    if {[llength $stages] > 100000} {
      error "scan chain $index does not reach scan_in"
    }
  }
  if {![llength $stages]} {
    error "scan chain $index has no flops"
  }
  set head [[scan_input [lindex $stages end]] getNet]
  set head_driver [$head getFirstOutput]
  set start [expr {$head_driver eq "NULL" ? [place_of $in_port] : [place_of $head_driver]}]
  return [list [lreverse $stages] $head $tail $passed $start [place_of $tail]]
}

proc pair_counts {stages} {
  set same 0
  set wire 0
  for {set index 1} {$index < [llength $stages]} {incr index} {
    set a [lindex $stages [expr {$index - 1}]]
    set b [lindex $stages $index]
    if {[leaf $a] eq [leaf $b]} {
      incr same
    }
    incr wire [distance [$a getLocation] [$b getLocation]]
  }
  return [list $same [expr {[llength $stages] - 1 - $same}] $wire]
}

# Walk a group from a point, each time to the nearest flop left
proc nearest_walk {members from} {
  set walk {}
  while {[llength $members]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach inst $members {
      set d [distance $from [$inst getLocation]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    set inst [lindex $members $best]
    lappend walk $inst
    set from [$inst getLocation]
    set members [lreplace $members $best $best]
  }
  return $walk
}

# Tour the leaf groups from the scan_in end to the scan_out end
# The tour starts nearest-neighbour and is improved by 2-opt with both ends held.
proc group_tour {centres start end} {
  set order {}
  set left [dict keys $centres]
  set from $start
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach key $left {
      set d [distance $from [dict get $centres $key]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    lappend order [lindex $left $best]
    set from [dict get $centres [lindex $left $best]]
    set left [lreplace $left $best $best]
  }
  set points [concat [list $start] [lmap key $order {dict get $centres $key}] [list $end]]
  set count [llength $order]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [expr {[distance [lindex $points [expr {$i - 1}]] [lindex $points $i]] + \
          [distance [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
        set after [expr {[distance [lindex $points [expr {$i - 1}]] [lindex $points $j]] + \
          [distance [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
        if {$after < $before} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] \
            {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# Order and stitch each chain again
# Each chain keeps its flops, ports, length and clock. Its flops are grouped by the leaf that drives their clock
# pins, the groups are toured from scan_in to scan_out, and the scan inputs are connected again in that order.
# A shift path between two flops on one leaf has next to no skew, so it needs no hold buffer. The work runs
# inside a procedure, so that its variables leave those of cts.tcl (start, block) alone.
proc order_scan_chains {} {
  set block [ord::get_db_block]
  set chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_APB)}]
  set removed 0
  set total_before 0
  set total_after 0
  for {set index 0} {$index < $chains} {incr index} {
    lassign [trace_chain $index] stages head tail passed start end
    lassign [pair_counts $stages] same_before other_before wire_before

    # Group the flops by leaf
    set groups {}
    foreach inst $stages {
      dict lappend groups [leaf $inst] $inst
    }
    set centres {}
    dict for {key members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      dict set centres $key [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }

    # Walk each group from the end of the one before, and the last one back from scan_out
    set tour [group_tour $centres $start $end]
    set order {}
    set from $start
    foreach key $tour {
      if {$key eq [lindex $tour end]} {
        set walk [lreverse [nearest_walk [dict get $groups $key] $end]]
      } else {
        set walk [nearest_walk [dict get $groups $key] $from]
      }
      lappend order {*}$walk
      set from [[lindex $walk end] getLocation]
    }
    if {[llength $order] != [llength $stages] || [llength [lsort -unique $order]] != [llength $stages]} {
      error "scan chain $index: the new order holds [llength $order] flops, the chain [llength $stages]"
    }

    # Stitch scan inputs to the QN before them
    set net $head
    foreach inst $order {
      set input [scan_input $inst]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
      set net [[$inst findITerm QN] getNet]
    }
    if {[$tail getNet] ne $net} {
      $tail disconnect
      $tail connect $net
    }

    # Remove the buffers left without loads
    for {set changed 1} {$changed} {} {
      set changed 0
      foreach inst $passed {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
          continue
        }
        set passed [lsearch -all -inline -not -exact $passed $inst]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        incr removed
        set changed 1
        break
      }
    }

    lassign [pair_counts $order] same_after other_after wire_after
    incr total_before $same_before
    incr total_after $same_after
    puts [format "scan_reorder: chain %d, %d flops on %d leaves, same-leaf pairs %d -> %d, wire %.0f -> %.0f um" \
      $index [llength $order] [dict size $groups] $same_before $same_after \
      [expr {double($wire_before) / [$block getDbUnitsPerMicron]}] [expr {double($wire_after) / [$block getDbUnitsPerMicron]}]]
  }
  puts "scan_reorder: same-leaf pairs $total_before -> $total_after, $removed chain buffers removed"
}
order_scan_chains

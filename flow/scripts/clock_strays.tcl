# Stray registers on the clock tree

# Hang stray registers on the nearest leaf of their tree
# The tree builder can leave a register on a branch net among the leaf buffers that the branch drives. In route-4
# one loader port register hung on a level-5 branch 90 um from its buffer and reached 104 ps of clock slew at TT,
# against a limit of 60. Such a register, and any register more than 40 um from its buffer, moves to the leaf of
# the same tree whose buffer stands nearest, if that is within 40 um and at least 10 um nearer than its own. A
# register more than 40 um away with no such leaf gets a buffer of its own beside it, so that the long wire ends
# on a buffer input.
proc buffer_master {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![buffer_master $driver]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets of each tree
set leaves [dict create]
set strays {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![buffer_master $driver]} {
    continue
  }
  set registers {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[buffer_master $iterm]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set branch 1
      }
    } elseif {![[$inst getMaster] isBlock] && ![regexp {^(ICG|CKINV|INV)} $master]} {
      lappend registers $iterm
    }
  }
  set place [[$driver getInst] getLocation]
  if {!$branch && [llength $registers]} {
    dict lappend leaves [[tree_root $net] getName] [list $net $place]
  }
  foreach iterm $registers {
    if {$branch || [manhattan $place [[$iterm getInst] getLocation]] > 40 * $dbu} {
      lappend strays $iterm
    }
  }
}

# Move each stray to the nearest leaf, or buffer it where no leaf is nearer
set moved 0
set buffered 0
foreach iterm $strays {
  set net [$iterm getNet]
  set root [[tree_root $net] getName]
  set place [[$iterm getInst] getLocation]
  set current [manhattan $place [[[$net getFirstOutput] getInst] getLocation]]
  set best ""
  set best_distance $current
  if {[dict exists $leaves $root]} {
    foreach leaf [dict get $leaves $root] {
      lassign $leaf leaf_net leaf_place
      set distance [manhattan $place $leaf_place]
      if {$leaf_net ne $net && $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best ne "" && $best_distance <= 40 * $dbu && $best_distance <= $current - 10 * $dbu} {
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "clock strays: %s moved from %s (%.1f um) to %s (%.1f um)" $name [$net getName] \
      [expr {double($current) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
  } elseif {$current > 40 * $dbu} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clock_stray_buffer_$buffered]
    set buffer_net [odb::dbNet_create $block clock_stray_$buffered]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    incr buffered
    puts [format "clock strays: %s given a buffer of its own on %s, %.1f um from the leaf buffer" $name \
      [$net getName] [expr {double($current) / $dbu}]]
  } else {
    puts [format "clock strays: %s stays on %s, %.1f um from its buffer" $name [$net getName] \
      [expr {double($current) / $dbu}]]
  }
}
puts "clock strays: [llength $strays] found, $moved moved, $buffered buffered"

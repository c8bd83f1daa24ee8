# Hand-off SDC at one corner and mode
# Sourced by views_timing.tcl once the source SDC is read. The source counts its port delays from the mean
# register clock arrival through at_mean_arrival, which lives in the sign-off tool's own file. Each such delay is
# written here as a plain delay from the clock edge at this corner, and the source's comments stay in place.

# Split SDC text into comments, blank lines and whole commands
proc sdc_items {text} {
  set items {}
  set pending ""
  foreach line [split $text "\n"] {
    if {$pending eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        lappend items [list blank ""]
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend items [list comment $trimmed]
        continue
      }
      set pending $line
    } else {
      append pending "\n" $line
    }
    if {[info complete "$pending\n"]} {
      lappend items [list command [string trim $pending]]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "unfinished command at the end of the SDC: $pending"
  }
  return $items
}

# Find the early and late rising arrival of a clock at a register pin, in ps
proc reference_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set arrival {}
  foreach side {min max} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name corner edge
      if {$name eq $clock && $edge eq "rise"} {
        dict set arrival $side [sta::time_sta_ui $seconds]
      }
    }
    if {![dict exists $arrival $side]} {
      error "no $side arrival of $clock at [get_full_name $pin]"
    }
  }
  return $arrival
}

# Find the variables of a command that Tcl would substitute, those outside braces
# Object patterns such as u_cdc.response_error$* sit in braces and are left alone.
proc variable_uses {command} {
  set uses {}
  set depth 0
  set length [string length $command]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $command $index]
    if {$char eq "\\"} {
      incr index
    } elseif {$char eq "\{"} {
      if {$depth == 0 && [string range $command $index [expr {$index + 3}]] eq "{*}\$"} {
        incr index 2
        continue
      }
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
    } elseif {$char eq "\$" && $depth == 0
              && [regexp {^\$(?:::)?(\w+)} [string range $command $index end] match variable]} {
      set expand [expr {$index >= 3 && [string range $command [expr {$index - 3}] [expr {$index - 1}]] eq "{*}"}]
      set first [expr {$expand ? $index - 3 : $index}]
      lappend uses [list $first [expr {$index + [string length $match] - 1}] $variable $expand]
    }
  }
  return $uses
}

# Replace a command's variables by their text, and a reference register by its clock alone
proc resolve_words {command} {
  set reference {}
  foreach use [lreverse [variable_uses $command]] {
    lassign $use first last variable expand
    if {![info exists ::sdc_text($variable)]} {
      error "\$$variable is used before it is set: $command"
    }
    set words $::sdc_text($variable)
    if {$expand} {
      set value [set ::$variable]
      set words $value
      set at [lsearch -exact $value -reference_pin]
      if {$at >= 0} {
        set clock [lindex $value [expr {[lsearch -exact $value -clock] + 1}]]
        set reference [list $clock [lindex $value [expr {$at + 1}]]]
        set words "-clock $clock"
      }
    }
    set command [string replace $command $first $last $words]
  }
  regsub -all {\s*\n\s*} $command " " command
  return [list $command $reference]
}

# Move a port delay from the reference register's arrival to the clock edge
# An input's arrival counts from the reference arrival and an output's required time likewise, each with the
# late arrival for -max and the early one for -min, so the arrival is added to an input delay and taken from an
# output delay.
proc resolve_delay {command reference} {
  lassign $reference clock pin
  set name [get_full_name $pin]
  if {![dict exists $::sdc_references $clock]} {
    dict set ::sdc_references $clock [list $name [reference_arrival $pin $clock]]
  } elseif {[lindex [dict get $::sdc_references $clock] 0] ne $name} {
    error "two reference registers for $clock: [lindex [dict get $::sdc_references $clock] 0] and $name"
  }
  set arrival [lindex [dict get $::sdc_references $clock] 1]
  switch -- [regexp -inline {^\S+} $command] {
    set_input_delay { set sign 1 }
    set_output_delay { set sign -1 }
    default { error "a reference register outside a port delay: $command" }
  }
  set lines {}
  set sides [regexp -all -inline {\-(?:max|min)\M} $command]
  if {[llength $sides] > 1} {
    error "both -max and -min in one command: $command"
  }
  if {[llength $sides] == 0} {
    set variants [list [regsub {^(\S+)} $command {\1 -max}] [regsub {^(\S+)} $command {\1 -min}]]
  } else {
    set variants [list $command]
  }
  foreach variant $variants {
    if {![regexp {\-(max|min)\s+(-?[0-9.]+)} $variant match side delay]} {
      error "no delay after -max or -min: $variant"
    }
    set resolved [format %.2f [expr {$delay + $sign * [dict get $arrival $side]}]]
    lappend lines [string map [list $match "-$side $resolved"] $variant]
  }
  return $lines
}

# Write the commands of a piece of SDC with its comments
# An if is decided in this session, where the tree is built and ports have drivers, and the chosen body is
# written flat. A set is run here and its text put in place of the variable wherever it is used. A source
# brings in a tool file and is left out.
proc emit_sdc {text} {
  foreach item [sdc_items $text] {
    lassign $item kind body
    if {$kind eq "blank"} {
      if {[llength $::sdc_lines] && [lindex $::sdc_lines end] ne ""} {
        lappend ::sdc_lines ""
      }
      continue
    }
    if {$kind eq "comment"} {
      lappend ::sdc_lines $body
      continue
    }
    set name [lindex [split $body] 0]
    if {$name eq "source"} {
      continue
    }
    if {$name eq "set"} {
      if {![regexp {^set\s+(?:::)?(\w+)\s+(.+)$} $body -> variable value]} {
        error "cannot read the set command: $body"
      }
      uplevel #0 $body
      set ::sdc_text($variable) [lindex [resolve_words $value] 0]
      continue
    }
    if {$name eq "if"} {
      set words [lrange $body 1 end]
      while {[llength $words]} {
        if {[lindex $words 0] eq "else"} {
          emit_sdc [string trim [lindex $words 1]]
          break
        }
        if {[lindex $words 0] eq "elseif"} {
          set words [lrange $words 1 end]
        }
        if {[uplevel #0 [list expr [lindex $words 0]]]} {
          emit_sdc [string trim [lindex $words 1]]
          break
        }
        set words [lrange $words 2 end]
      }
      continue
    }
    lassign [resolve_words $body] command reference
    if {[llength $reference]} {
      lappend ::sdc_lines {*}[resolve_delay $command $reference]
    } else {
      lappend ::sdc_lines $command
    }
  }
}

# Resolve the source SDC
set file [open $::sdc_file]
set source_text [read $file]
close $file
set ::sdc_lines {}
set ::sdc_references {}
array unset ::sdc_text
emit_sdc $source_text

# Write the hand-off SDC with its header
set handoff_sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_${mode}_$corner.sdc
set file [open $handoff_sdc w]
puts $file "# UGS constraints for the $mode mode at [string toupper $corner]"
puts $file "# Generated by flow/scripts/views_sdc.tcl from $::sdc_file and $input_odb. Do not edit."
puts $file "#"
puts $file "# Every port delay counts from the clock edge, with the clocks propagated. The source SDC counts its"
puts $file "# budgets from the mean clock arrival at the registers. Each budget has the arrival at the register"
puts $file "# nearest that mean added (inputs) or subtracted (outputs), late for -max and early for -min, in ps:"
dict for {clock entry} $::sdc_references {
  lassign $entry pin arrival
  puts $file [format "#   %-5s early %7.2f  late %7.2f  %s" $clock [dict get $arrival min] [dict get $arrival max] $pin]
}
if {![dict size $::sdc_references]} {
  puts $file "#   none, the source SDC names no reference register"
}
puts $file ""
puts $file [join $::sdc_lines "\n"]
close $file
puts "views: wrote $handoff_sdc, [dict size $::sdc_references] reference registers resolved"

# Database at chosen corners
# A timing session loads one corner's Liberty alone. With both loaded, a timing model takes the slow corner's
# clock-to-output at the fast corner too.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1140
set_thread_count $::env(THREADS)

# Read the kit views
# CORNER names one corner, or both where a session must match the flow's view of them.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corners $::env(CORNER)
define_corners {*}$corners
foreach corner $corners {
  switch -- $corner {
    ss { set corner_libs $::env(SS_LIB_FILES) }
    ff { set corner_libs $::env(FF_LIB_FILES) }
    default { error "CORNER holds $corner, expected ss, ff or both of them" }
  }
  foreach lib [concat $corner_libs $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}

# Read the database
set input_odb $::env(INPUT_ODB)
if {![file exists $input_odb]} {
  error "database $input_odb does not exist"
}
read_db $input_odb
puts "views: $input_odb at [join $corners { and }]"

# Count the signal nets that have pins to join and no detailed wiring
proc unrouted_signal_nets {} {
  set total 0
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr total
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  return [list $total $unrouted]
}

# Annotate parasitics
# A database with detailed routing takes the extracted SPEF, and a missing SPEF is an error. One without any
# takes the placement estimate, with clock wires on M5 as at the tree stage. A partly routed database is refused.
proc annotate_parasitics {} {
  lassign [unrouted_signal_nets] total unrouted
  if {$unrouted == 0} {
    set spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).spef
    if {[info exists ::env(SPEF_FILE)]} {
      set spef $::env(SPEF_FILE)
    }
    if {![file exists $spef]} {
      error "the database is routed but the SPEF $spef does not exist: run views_spef.tcl first"
    }
    read_spef $spef
    set ::parasitics "extracted, $spef"
  } elseif {$unrouted == $total} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::parasitics "placement estimate, the database has no detailed routing"
  } else {
    error "$unrouted of $total signal nets have no detailed routing"
  }
  puts "views: parasitics $::parasitics"
}

# Read the SDC of MODE (func unless set) with the built tree, then annotate again
# The SDC's port budgets are measured on the parasitics present, and its set_load is timed wrongly on
# parasitics that were read before it.
proc read_constraints {} {
  set ::mode func
  if {[info exists ::env(MODE)]} {
    set ::mode $::env(MODE)
  }
  switch -- $::mode {
    func { set ::sdc_file $::env(FUNC_SDC) }
    shift { set ::sdc_file $::env(SHIFT_SDC) }
    default { error "MODE holds $::mode, expected func or shift" }
  }
  annotate_parasitics
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  annotate_parasitics
}

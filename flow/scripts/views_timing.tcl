# Timing report and hand-off SDC at one corner and mode
source $::env(FLOW_DIR)/scripts/views_corner.tcl
if {[llength $corners] != 1} {
  error "the timing report takes one corner, CORNER is $corners"
}

# Record every port delay as the SDC sets it
# The sign-off file wraps the same commands once it is sourced, and it calls these wrappers in turn.
set port_delays {}
foreach command {set_input_delay_cmd set_output_delay_cmd} {
  rename ::sta::$command ::sta::recorded_$command
  proc ::sta::$command {pin edge clock clock_edge reference source network side add delay} [string map \
    [list COMMAND $command] {
      set clock_name [expr {$clock eq "NULL" ? "" : [sta::get_name $clock]}]
      dict lappend ::port_delays [sta::get_full_name $pin] \
        [list $side [sta::time_sta_ui $delay] $clock_name [expr {$reference ne "NULL"}]]
      ::sta::recorded_COMMAND $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
    }]
}

read_constraints
set mode $::mode

# Write the hand-off SDC, then the report
source $::env(FLOW_DIR)/scripts/views_sdc.tcl
source $::env(FLOW_DIR)/scripts/report_timing.tcl

# ============================================================================
# view_ports.sdc : functional port constraints with the latency as numbers
# ============================================================================

# The mode's own constraints count every port budget from the clock arrival
# at a register of the block. Here that arrival is given as a number from the
# flat run, so that the block and its timing view see the same port timing.
# ::view_latency holds {clock {early ps late ps}}. The budgets and port lists
# are those of the constraint files.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The functional mode's own file sets the clocks, margins, derates, boundary,
# resets and crossings. Its port budgets, counted from a register's clock
# pin, are then given again below with that arrival as numbers.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Inputs launch at the late arrival for setup and the early one for hold.
# Outputs are captured at the early arrival for setup and the late one for
# hold, as with a reference pin.
proc port_delays {clock inputs outputs budget} {
  set early [dict get $::view_latency $clock early]
  set late  [dict get $::view_latency $clock late]
  if {[llength $inputs]} {
    set_input_delay  -clock $clock -max [expr {$budget + $late}] $inputs
    set_input_delay  -clock $clock -min $early                   $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$budget - $early}] $outputs
    set_output_delay -clock $clock -min [expr {-$late}]           $outputs
  }
}

# ----------------------------------------------------------------------------
# Data and scan ports
# ----------------------------------------------------------------------------
port_delays core_clk $stream_inputs $stream_outputs $stream_budget
port_delays core_clk $command_inputs $command_outputs $command_budget
port_delays ring_clk [get_ports ring_in_*] [get_ports ring_out_*] $ring_budget
port_delays core_clk [get_ports $core_scan_inputs] [get_ports $core_scan_outputs] $core_scan_delay
port_delays ring_clk [get_ports {scan_in[15]}] [get_ports {scan_out[15]}] $ring_scan_delay

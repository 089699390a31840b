# ============================================================================
# view_ports.sdc : functional port constraints with the latency as numbers
# ============================================================================

# The mode's own constraints count every port budget from the clock arrival
# at a register of the block. Here that arrival is given as a number from the
# flat run, so that the block and its timing view see the same port timing.
# ::view_latency holds {clock {early ps late ps}}.

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------
create_clock -name core_clk -period   709.2 [get_ports core_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

set_clock_uncertainty -setup 21 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold   8 [get_clocks {core_clk ring_clk}]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The timing view's clock-to-output arcs are nominal delays, so the view
# takes the cell derate like any other cell. Its setup and hold arcs already
# hold the block's own derates, which a cell delay derate leaves alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------
set_load 2.0 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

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
# Data ports
# ----------------------------------------------------------------------------
port_delays core_clk [get_ports {rd_* dec_*} -filter "direction == input"] \
                     [get_ports {rd_* dec_*} -filter "direction == output"] 284
port_delays core_clk [get_ports {desc_* req_* cpl_*} -filter "direction == input"] \
                     [get_ports {desc_* req_* cpl_*} -filter "direction == output"] 355
port_delays ring_clk [get_ports ring_in_*] [get_ports ring_out_*] 4500

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set core_scan_inputs  {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
port_delays core_clk [get_ports $core_scan_inputs] [get_ports $core_scan_outputs] [expr {0.2 * $core_period}]
port_delays ring_clk [get_ports {scan_in[15]}] [get_ports {scan_out[15]}] [expr {0.2 * $ring_period}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Ring to core crossing
# ----------------------------------------------------------------------------
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ============================================================================
# common.sdc : clock margins, ports and crossings of both modes
# ============================================================================

set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 21 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold   8 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way in
# place of the 5% that the slow and fast corners of the cells carry.
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------
set_load 2.0 [all_outputs]

# Timing views are written with ::sdc_no_driving_cells set, because the view
# would count the driving cell into each of its arcs.
if {![info exists ::sdc_no_driving_cells] || !$::sdc_no_driving_cells} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Core clock: AXI4-Stream ports
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {rd_* dec_*} -filter "direction == input"]
set stream_outputs [get_ports {rd_* dec_*} -filter "direction == output"]

set stream_budget 284
set_input_delay  {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay  {*}$core_outside -min   0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min   0 $stream_outputs

# ----------------------------------------------------------------------------
# Core clock: descriptor, request and completion ports
# ----------------------------------------------------------------------------
set command_inputs  [get_ports {desc_* req_* cpl_*} -filter "direction == input"]
set command_outputs [get_ports {desc_* req_* cpl_*} -filter "direction == output"]

set command_budget 355
set_input_delay  {*}$core_outside -max $command_budget $command_inputs
set_input_delay  {*}$core_outside -min   0 $command_inputs
set_output_delay {*}$core_outside -max $command_budget $command_outputs
set_output_delay {*}$core_outside -min   0 $command_outputs

# ----------------------------------------------------------------------------
# Ring clock: register ring ports
# ----------------------------------------------------------------------------
set ring_budget 4500
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min    0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min    0 [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The tester is given a fifth of the period on either side. Chains 0 to 14
# run on core_clk and chain 15 on ring_clk. scan_en is a core_clk input
# like the core chains' scan inputs: the functional mode holds it at 0, and
# in the shift mode, which leaves it free, each change of scan_en between
# shift and capture must reach every scan enable and clock-gate test enable
# on core_clk within the 10 ns tester cycle less the tester's fifth, setup
# and the clock margins. Its paths to chain 15 and the ring clock's gates
# cross to ring_clk and take the crossing bound below, one core period.
set core_scan_delay [expr {0.2 * $core_period}]
set ring_scan_delay [expr {0.2 * $ring_period}]
set core_scan_inputs  {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max $core_scan_delay [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0                [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0                [get_ports $core_scan_outputs]
set_input_delay  {*}$ring_outside -max $ring_scan_delay [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0                [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max $ring_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0                [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The zero input delay at the clock edge only starts the bounded paths below,
# which the timer leaves out otherwise.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# core_rst_n is asynchronous and reaches only the first stage of its reset
# synchronizer: bounded to one core period, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n is asynchronous and reaches only the first stage of its reset
# synchronizer: bounded to one ring period, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Ring to core crossing
# ----------------------------------------------------------------------------
# The handshake between ring_node and regfile passes the request, the ack and
# the core reset flag through two-flop synchronizers, and its address, data
# and status are held while the request or ack is high. Every path between
# the two clocks is bounded to one core period, so the held words settle
# before the synchronized strobe samples them. Hold does not apply between
# asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ============================================================================
# 5_cts.tcl : clock trees, macro taps and timing repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir scan.tcl]
set_thread_count $threads

read_physical
read_libraries {slow fast typ}
read_db [file join $build_dir 4_place.odb]
repair_settings
read_constraints
set_dont_use $dont_use
set_routing_resources
set_wire_rc -clock -layer $tree_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The macros leave the tree while it is built. Each then gets a buffer of its
# own beside its clock pin, fed from the net that feeds the tap of the
# nearest region, and is balanced to arrive ahead of the registers by the
# planned offset.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} { error "clock: [plain_name $inst] has no clock" }
    $iterm disconnect
    lappend macros $inst
}
puts "Clock: [llength $macros] macro clock pins set aside"

# ----------------------------------------------------------------------------
# Trunk, taps and leaf trees
# ----------------------------------------------------------------------------
source [file join $flow_dir clock_structure.tcl]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
cs_build $block core_clk
cs_macro_buffers $macros

foreach inst [concat $cs_trunk_cells $cs_leaf_cells] { $inst setDoNotTouch 1 }
foreach net $cs_trunk_nets { $net setDoNotTouch 1 }

set_max_transition $tree_max_slew -clock_path [all_clocks]
set leaf_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis \
    -clk_nets                     $leaf_nets \
    -root_buf                     $tree_root \
    -buf_list                     $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $tree_cluster \
    -sink_clustering_max_diameter $tree_diameter \
    {*}$tree_limits

set_propagated_clock [all_clocks]
estimate_parasitics -placement
cs_report_trunk
cs_balance $clock_balance_rounds
cs_report_macros

# ----------------------------------------------------------------------------
# Scan chains by clock latency
# ----------------------------------------------------------------------------
lassign [scan_flops_by_clock] core_flops ring_flops
set leaf_band [expr {$scan_leaf_band * $dbu}]
restitch $core_flops 0 $scan_chains_core $leaf_band $scan_leaf_window
restitch $ring_flops $scan_chains_core $scan_chains_ring $leaf_band $scan_leaf_window
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean register latency, so the constraints are
# read again over the built tree, after its parasitics as at sign-off.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# Clock pins over the typical slew limit
set_max_transition $tree_typ_slew -clock_path [all_clocks]
report_check_types -max_slew -scenes typ -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_checkpoint_files 5_cts

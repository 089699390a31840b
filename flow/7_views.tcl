# ============================================================================
# 7_views.tcl : Liberty timing view at one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

set corner $::env(VIEW_CORNER)

read_physical
read_libraries $corner
read_db [file join $build_dir 7_finish.odb]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef [file join $build_dir $design.spef]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner [file join $build_dir ${design}_$corner.lib]

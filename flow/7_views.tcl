# ============================================================================
# 7_views.tcl : Liberty timing view at one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. A driving cell
# on the clock port would add its delay to every arc, so the constraints are
# read with ::sdc_no_driving_cells set. The parasitics come in before the
# constraints, as in the sign-off run, so that the clock-arrival reference
# pins of the port budgets are chosen on the extracted clock tree.
set corner   $::env(VIEW_CORNER)
set view_sdc $::env(VIEW_SDC)

read_physical
read_libraries $corner
read_db [file join $build_dir 7_finish.odb]
read_spef [file join $build_dir $design.spef]
set ::clock_tree_built 1
set ::sdc_no_driving_cells 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner [file join $build_dir ${design}_$corner.lib]

# ============================================================================
# 7_finish.tcl : fill, final database and hand-off views
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

read_physical
read_libraries slow
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "6_route"}]
read_db [file join $build_dir $finish_from.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------------
write_checkpoint_files 7_finish
write_verilog -remove_cells [concat $tap_master $fill_masters] [file join $build_dir 7_finish.v]
write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Written after the database, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir $design.spef]

# ----------------------------------------------------------------------------
# Drop with placed cells
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] / 1000.0}]
    }
}
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    analyze_power_grid -net $net -source_type STRAPS
}

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------
set gds_files {}
foreach flavor $vt_flavors {
    lappend gds_files [file join $platform_dir gds asap7sc7p5t_28_${flavor}_220121a.gds]
}
set lef_files [list $tech_lef]
foreach flavor $vt_flavors {
    lappend lef_files [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach master $macro_masters {
    lappend lef_files [file join $platform_dir lef $master.lef]
}
exec klayout -zz \
    -rd def_file=[file join $build_dir 7_finish.def] \
    -rd lef_files=[join $lef_files ,] \
    -rd gds_files=[join $gds_files ,] \
    -rd layer_map=[file join $platform_dir KLayout asap7.lyt] \
    -rd out_file=[file join $build_dir $design.gds] \
    -r [file join $flow_dir gds_merge.py] >& [file join $build_dir 7_gds_merge.log]
puts "Finish: wrote [file join $build_dir $design.gds]"

# ============================================================================
# 3_pdn.tcl : power grid and static drop
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

read_physical
read_libraries slow
read_db [file join $build_dir 2_floorplan.odb]
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 reach the M9 straps through via stacks of a few cuts.
# Single cuts every 5.4 um let the supply fall 4.5% at the slow corner, and
# full columns would close a sixth of the tracks on M3 to M7. At least two
# straps of each supply cross every channel. No M8 runs over the rows: a
# horizontal strap of one supply over the rails would cut the rails of the
# other supply beneath it off from M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
    -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $cut_pitch_m6_m7

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Over every macro, two M5 straps a supply run along its back, away from the
# pin edge, and join its M4 supply pins. M8 straps cross the macro and tie
# the M5 straps to the M9 straps, so the via stacks stay clear of the pins.
proc macro_grid {name master orientations offset} {
    global macro_m5_width macro_m5_spacing m8_width m8_pitch m8_offset
    global cut_pitch_m6_m7 cut_pitch_m8_m9
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $master \
        -orient $orientations -halo {0 0 0 0}
    add_pdn_stripe -grid $name -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing \
        -pitch [expr {2 * ($macro_m5_width + $macro_m5_spacing)}] -offset $offset -number_of_straps 2
    add_pdn_stripe -grid $name -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
        -spacing [expr {$m8_pitch / 2 - $m8_width}]
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7
    add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

# Pins lie on the west edge in R0 and MX, on the east edge in MY and R180.
# Offsets count from the west edge of the macro.
set span [expr {4 * $macro_m5_width + 3 * $macro_m5_spacing}]
foreach master $macro_masters {
    set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / [$block getDefUnits]}]
    macro_grid ${master}_west $master {R0 MX} [expr {$width - $macro_m5_back - $span}]
    macro_grid ${master}_east $master {MY R180} $macro_m5_back
}

pdngen

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] / 1000.0}]
    }
}

set failed 0
foreach net {VDD VSS} {
    check_power_grid -net $net
    set voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set report [file join $build_dir 3_pdn_$net.csv]
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $report
    set worst 0.0
    set handle [open $report]
    gets $handle
    while {[gets $handle line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} continue
        set drop [expr {abs($value - $voltage)}]
        if {$drop > $worst} { set worst $drop }
    }
    close $handle
    set percent [expr {100.0 * $worst / $supply_volts}]
    puts [format "Power grid: %s worst static drop %.2f mV (%.2f%%)" $net [expr {1000 * $worst}] $percent]
    if {$percent > $ir_drop_max_pct} { incr failed }
}
if {$failed} {
    error "power grid: static drop above $ir_drop_max_pct% on $failed supply"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_checkpoint_files 3_pdn

# ============================================================================
# edits.tcl : slew repair on the routed database
# ============================================================================

# Sign-off on the finished layout of L4 found six pins over the 320 ps slew
# limit at SS (worst 344.5 ps on _128469_/Y, run T3). Slew is repaired on the
# extracted parasitics with a wider margin than the 20% of the earlier stages.
repair_design -slew_margin 30 -cap_margin $cap_margin

# Sign-off of R5 missed hold by 10 ps at SS on one input path, desc_data[24]
# to u_pool_sched.incoming_address_q[0], whose port buffer stands beside the
# flop. A buffer in front of the flop pays it, and is kept from removal.
set hold_pin [get_pins {u_pool_sched.incoming_address_q\[0\]$_DFF_P_/D}]
if {[llength $hold_pin] != 1} { error "eco: no pin u_pool_sched.incoming_address_q\[0\]/D" }
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $hold_pin -buffer_name hold -net_name hold_net
set_dont_touch [get_cells -filter "ref_name == BUFx2_ASAP7_75t_R" -of_objects [get_nets -of_objects $hold_pin]]

# The macro clock buffers stood at the macros' clock pins, where the rows end
# at the halo up to 3.9 um short of the first via stack of their supply.
# R5's worst static drop, 3.05% on VDD, lay on such a rail end, under one
# of them and a row of leaf clock buffers. Each buffer moves into its channel,
# past that stack.
set setback [expr {round(5.0 * [$block getDefUnits])}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} continue
    set macro ""
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set macro [$load getInst] }
    }
    if {$macro eq ""} { error "eco: [$inst getName] drives no macro" }
    set box [$macro getBBox]
    lassign [$inst getLocation] x y
    set step [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -$setback : $setback}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    incr moved
}
if {$moved != 17} { error "eco: $moved macro clock buffers moved, 17 expected" }

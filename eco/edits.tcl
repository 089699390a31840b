# ============================================================================
# edits.tcl : slew repair on the routed database
# ============================================================================

# Sign-off on the finished layout of L4 found six pins over the 320 ps slew
# limit at SS (worst 344.5 ps on _128469_/Y, run T3). Slew is repaired on the
# extracted parasitics with a wider margin than the 20% of the earlier stages.
repair_design -slew_margin 30 -cap_margin $cap_margin

# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is on, so every scan flop takes its scan input and the clock
# gates are held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

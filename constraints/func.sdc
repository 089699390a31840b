# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period   709.2 [get_ports core_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off, so every scan flop takes its functional input and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

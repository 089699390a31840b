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
# Scan at the tester's 100 MHz on both clocks. scan_en is left free, so the
# timer takes both inputs of every scan flop: the shift paths (scan_en at 1),
# the capture paths (scan_en at 0) and the paths from scan_en itself to each
# scan flop's scan enable and each clock gate's test enable. Its bound is set
# in the common file's scan section.

source [file join [file dirname [info script]] common.sdc]

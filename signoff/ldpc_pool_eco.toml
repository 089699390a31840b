# ============================================================================
# ldpc_pool_eco.toml : sign-off configuration of the counter-clear ECO
# ============================================================================

include = ["signoff/ldpc_pool.limits.toml", "signoff/ldpc_pool.common.toml", "signoff/ldpc_pool_eco.removed.toml"]
name    = "ldpc_pool_eco"
design  = "build/eco/design.json"
patience = 3

[files]
synth = "build/ldpc_pool_eco/1_synth.v"
def   = "build/ldpc_pool_eco/7_finish.def"
gds   = "build/ldpc_pool_eco/ldpc_pool.gds"

# ----------------------------------------------------------------------------
# Release 1.1's final layout, held
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ldpc_pool/7_finish.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the counter clear is a functional ECO on release 1.1's finished layout. The cells under except fed only the D pins of the 204 changed counter registers and were removed with their old cones (listed by the ECO stage in signoff/ldpc_pool_eco.removed.toml)"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# The patched synthesis gives a cone of 721 cells for the 204 changed
# registers, and 669 cells of release 1.1's layout feed only those registers
# (scripts/eco_cones.py). Repair may add 150 more cells, 20.7% of the cone,
# the share of setup, electrical and hold repair cells in release 1.1
# (22,002 of 106,274 synthesized cells, runs K2 and R7).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 669

[[goal]]
figure = "cells_added"
max = 871

# ----------------------------------------------------------------------------
# Counter clears, on the patched bench with its register-file probe
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "ldpc_pool_tb"
files    = ["build/eco/tb/models/fakeram7_256x256.sv", "build/eco/tb/models/fakeram7_64x256.sv",
            "build/eco/tb/models/fakeram_256x128.sv", "build/eco/tb/ldpc_pool_tb.sv", "build/eco/tb/counter_clear_probe.sv"]
plusargs = ["+test=clear", "+test=clear +seed=2 +verilator+rand+reset+2 +verilator+seed+32"]

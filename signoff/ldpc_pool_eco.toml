# ============================================================================
# ldpc_pool_eco.toml : sign-off configuration of the counter-clear ECO
# ============================================================================

include = ["signoff/ldpc_pool.limits.toml", "signoff/ldpc_pool.common.toml"]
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
reason = "the counter clear is a functional ECO on release 1.1's finished layout, so only the changed registers' cones are replaced"

# ----------------------------------------------------------------------------
# Counter clears, on the patched bench with its register-file probe
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "ldpc_pool_tb"
files    = ["build/eco/tb/models/fakeram7_256x256.sv", "build/eco/tb/models/fakeram7_64x256.sv",
            "build/eco/tb/models/fakeram_256x128.sv", "build/eco/tb/ldpc_pool_tb.sv", "build/eco/tb/counter_clear_probe.sv"]
plusargs = ["+test=clear", "+test=clear +seed=2 +verilator+rand+reset+2 +verilator+seed+32"]

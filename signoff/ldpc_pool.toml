# ============================================================================
# ldpc_pool.toml : sign-off configuration of the decoder pool
# ============================================================================

include = ["signoff/ldpc_pool.limits.toml", "signoff/ldpc_pool.common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/ldpc_pool/1_synth.v"
def   = "build/ldpc_pool/7_finish.def"
gds   = "build/ldpc_pool/ldpc_pool.gds"


# ----------------------------------------------------------------------------
# Counter clears, on the bench with its register-file probe
# ----------------------------------------------------------------------------
# The design file's twelve bench runs are taken, so the clear run is an extra
# bench, in a four-state run and in a run from random register values.
[[extra_bench]]
top      = "ldpc_pool_tb"
files    = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram7_64x256.sv",
            "tb/models/fakeram_256x128.sv", "tb/ldpc_pool_tb.sv", "tb/counter_clear_probe.sv"]
plusargs = ["+test=clear", "+test=clear +seed=2 +verilator+rand+reset+2 +verilator+seed+32"]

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


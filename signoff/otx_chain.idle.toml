# ============================================================================
# otx_chain.idle.toml    Power of an idle chain, clocks running
# ============================================================================

# The sign-off configuration with the bench's idle run as the workload: clocks
# running, no packet and no register access. Run with --only power.
include = ["signoff/otx_chain.toml"]
name = "otx_chain_idle"

[power]
workload = "+test=idle"

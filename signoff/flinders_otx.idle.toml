# ============================================================================
# flinders_otx.idle.toml    Power of an idle block, clocks running
# ============================================================================

# The sign-off configuration with the bench's idle run as the workload: clocks
# running, no packet and no register access. Run with --only power.
include = ["signoff/flinders_otx.toml"]
name = "flinders_otx_idle"

[power]
workload = "+test=idle"

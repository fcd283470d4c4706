# =====================================================================
# slice.toml          Sign-off configuration of the slice partition
# =====================================================================

include = "signoff/slice.limits.toml"
design  = "designs/slice.json"

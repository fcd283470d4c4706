# =====================================================================
# tile.toml           Sign-off configuration of the tile
# =====================================================================

include = "signoff/tile.limits.toml"
design  = "design.json"

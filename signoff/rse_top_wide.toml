# Engine top power with wide cells

include = ["signoff/rse_top.toml", "$tile_power"]
name = "rse_top-wide"

# Each tile is counted at its own power on the same case, which make
# power-points passes as -D tile_power=FILE (see rse_top_peak.toml).
[vars]
tile_power = "signoff/rse_top.toml"

# Cells as wide as the cutoff, about 15% of the candidate pairs inside
[power]
workload = "+test=stalls +case=wide"

# Pair tile power with wide cells

include = "signoff/rse_tile.toml"
name = "rse_tile-wide"

# Cells as wide as the cutoff, about 15% of the candidate pairs inside
[power]
workload = "+test=stalls +case=wide"

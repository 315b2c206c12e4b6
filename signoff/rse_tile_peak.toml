# Pair tile power at the peak

include = "signoff/rse_tile.toml"
name = "rse_tile-peak"

# Every candidate pair inside the cutoff with a non-zero exponential
[power]
workload = "+test=stalls +case=peak"
